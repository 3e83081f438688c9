source [file join [file dirname [info script]] stage_setup.tcl]
source [file join [file dirname [info script]] reroute_changed.tcl]

# SETTINGS
# Margins are in ps. Extracted parasitics put hold within 0.1 ps of sign-off, so the hold margin
# covers only what a block loses in flat timing (4 to 6 ps), not the flow's estimate error.
set source_odb [setting REPAIR_SOURCE [file join [file dirname $::env(RESULTS_DIR)] base 6_final.odb]]
set setup_margin [setting REPAIR_SETUP_MARGIN 5]
set hold_margin [setting REPAIR_HOLD_MARGIN 6]
set slew_margin [setting REPAIR_SLEW_MARGIN 10]
set neighbour_margin [setting REPAIR_NEIGHBOUR_MARGIN 2.0]
set reroute [setting REPAIR_REROUTE changed]
if {$reroute ni {changed all}} {
  utl::error FLW 945 "REPAIR_REROUTE is $reroute, not changed or all"
}
if {[file normalize [file dirname $source_odb]] eq [file normalize $::env(RESULTS_DIR)]} {
  utl::error FLW 940 "The repair must write to a flow variant of its own, not beside $source_odb"
}

# ROUTED DATABASE
read_db $source_odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
if {![design_is_routed]} {
  utl::error FLW 941 "$source_odb is not fully routed"
}

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner reads the same SPEF. The cut resistances
# come from the database's technology, as in sign-off's extraction. Extraction drops the router's
# patches from the wires in memory, after which the router finds violations everywhere, so the
# routed source is extracted in a session of its own.
proc read_corners {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
set spef_before [file join $::env(RESULTS_DIR) 7_repair_before.spef]
set extract_script [file join $::env(RESULTS_DIR) 7_repair_extract.tcl]
set stream [open $extract_script w]
puts $stream "read_db $source_odb"
puts $stream "define_process_corner -ext_model_index 0 X"
puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $stream "write_spef $spef_before"
close $stream
file delete $spef_before
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 $extract_script >@ stdout 2>@ stderr
read_corners $spef_before

# CONSTRAINTS
# Read after the SPEF, because the port budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FBD_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_dont_use [get_lib_cells {*/DFF*_ASAP7_75t_R */DFF*_ASAP7_75t_SL */SDF*_ASAP7_75t_R */SDF*_ASAP7_75t_SL}]

proc report_round {stage} {
  puts "REPAIR $stage"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_round before
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# STATE BEFORE REPAIR
# Fill comes out first, so that new and resized cells can be legalized into the gaps.
remove_fillers
set before [instance_state $block]
set net_before [routed_net_pins $block]

# REPAIR
global_route -start_incremental

# Output ports that a register drives without a buffer get one, as the stitch now gives scan outputs.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || ![string match "*DF*" [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [$bterm getName]
  set stem [string map {[ _ ] _} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "port_buffer_$stem"]
  set port_net [odb::dbNet_create $block "port_net_$stem"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "REPAIR port buffers: $port_buffers"
source [file join [file dirname [info script]] slvt_critical.tcl]
swap_critical_to_slvt $::env(FBD_SLVT_SLACK) $::env(FBD_SLVT_SHARE) [list read_corners $spef_before]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# LEGALIZATION
# Every cell that repair left alone is locked, so that only new and resized cells move.
legalize_changed $block $before master

# CHANGED CELLS AND NETS
set changes [cell_changes $block $before]
puts "REPAIR cells: [dict get $changes added] added, [dict get $changes resized] resized,\
  [dict get $changes moved] moved, [dict get $changes removed] removed"

# REROUTE
# With REPAIR_REROUTE = all, every signal net loses its wires and keeps its guides, so that the
# router works as in a fresh route. Rerouting only the touched nets and their neighbours stalled on
# the slice (runs/post-route-repair-trial.rst).
if {$reroute eq "all"} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
  puts "REPAIR nets: [unroute_all $block] rerouted"
} else {
  # Nets whose pins changed or moved lose their wires, and the router takes them up again from new
  # guides. The router also stops with DRT-1231 on a pin of an untouched net whose access a new or
  # resized cell now blocks, so every net of a cell beside a changed one is routed again as well.
  lassign [cells_beside $block [dict get $changes changed] $neighbour_margin] changed neighbours
  puts "REPAIR cells: $neighbours beside them, whose nets are routed again"
  puts "REPAIR nets: [unroute_touched $block $net_before $changed] rerouted"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
  clear_kept_guides $block
}

# DETAILED ROUTING
set route_args [list -output_drc $::env(REPORTS_DIR)/7_repair_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -drc_report_iter_step 5 -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  utl::error FLW 942 "Detailed routing stopped ($message). A DRT-1231 names a pin beside the changed cells,\
    which a wider REPAIR_NEIGHBOUR_MARGIN takes in."
}
set violations [drt::detailed_route_num_drvs]
if {$violations != 0} {
  utl::error FLW 943 "Detailed routing left $violations violations ($::env(REPORTS_DIR)/7_repair_drc.rpt)"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 944 "Detailed routing left unrouted nets"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# RESULTS
# The stage's last step (routed_slvt.tcl) times this database on the wires extracted below and
# writes the flow's 6_1_fill.
write_db $::env(RESULTS_DIR)/7_repair_route.odb

# TIMING ON THE NEW ROUTING
set spef_after [file join $::env(RESULTS_DIR) 7_repair_after.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_after
read_corners $spef_after
report_round after
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1
