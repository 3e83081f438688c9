# TOP CLOSURE ON THE ROUTED DATABASE
# A scripted ECO of the routed top, between its route and its routed SLVT step (flow variant
# 'closure'). The partitions' views give each timed input pin a max_transition
# (flow/scripts/view_pin_limits.tcl), which the top's placement and global route repaired without
# on the builds before; the stage repairs slew and capacitance with the views' limits on the
# extracted wires, holds every path into a partition pin to the partitions' hold floor, repairs what
# is left of setup and hold, legalizes the new and resized cells alone, and routes their nets and
# those of the standard cells beside them again (flow/scripts/reroute_changed.tcl); a partition or
# register file beside a changed cell keeps the wires of its untouched nets. Margins are in ps.
source [file join [file dirname [info script]] stage_setup.tcl]
set base [file join [file dirname $::env(RESULTS_DIR)] base]
set source_odb [setting CLOSURE_SOURCE [file join $base 6_final.odb]]
set source_spef [setting CLOSURE_SOURCE_SPEF [file join $base 6_final.spef]]
set slew_margin [setting CLOSURE_SLEW_MARGIN 10]
set setup_margin [setting CLOSURE_SETUP_MARGIN 5]
set hold_margin [setting CLOSURE_HOLD_MARGIN 2]
# A partition's view reads hold about 9 ps better than flat timing and leaves out the partition's
# 5% OCV on its inner paths (runs/top-rebuild-grid.rst), so paths into a partition keep more.
set partition_setup_margin [setting CLOSURE_PARTITION_SETUP_MARGIN 25]
set partition_hold_floor [setting CLOSURE_PARTITION_HOLD_FLOOR 20]
set neighbour_margin [setting CLOSURE_NEIGHBOUR_MARGIN 2.0]
if {[file normalize [file dirname $source_odb]] eq [file normalize $::env(RESULTS_DIR)]} {
  utl::error FLW 990 "The closure stage must write to a flow variant of its own, not beside $source_odb"
}
foreach file [list $source_odb $source_spef] {
  if {![file exists $file]} {
    utl::error FLW 991 "There is no $file"
  }
}

# ROUTED DATABASE AND ITS EXTRACTION
read_db $source_odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
if {![design_is_routed]} {
  utl::error FLW 992 "$source_odb is not fully routed"
}
proc read_corners {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_corners $source_spef
set ::clock_tree_built 1
read_sdc $::env(FBD_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_dont_use [get_lib_cells {*/DFF*_ASAP7_75t_R */DFF*_ASAP7_75t_SL */SDF*_ASAP7_75t_R */SDF*_ASAP7_75t_SL}]

# PARTITION INPUT PINS
# Every data input pin of a partition instance, with the slew limit that the partition's slow view
# gives it. A view without such limits would leave the stage nothing to repair there, so the stage
# stops on one.
set pin_limits {}
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  if {![regexp {/(fbd_slice|fbd_header)_(slow|fast)\.lib$} $lib -> master corner]} {
    continue
  }
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set count 0
  foreach {match name limit} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;\s*max_transition : ([0-9.]+);} $text] {
    if {$corner eq "slow"} {
      dict set pin_limits $master/$name $limit
    }
    incr count
  }
  if {$count == 0} {
    utl::error FLW 994 "The view $lib gives its input pins no slew limit"
  }
  puts "CLOSURE $lib: $count input pins with a slew limit"
}
set partition_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fbd_slice fbd_header}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    set pin [get_pins -quiet "[$inst getName]/$name"]
    if {[llength $pin] != 1} {
      utl::error FLW 993 "No single timing pin for [$inst getName]/$name"
    }
    if {[dict exists $pin_limits $master/$name]} {
      lappend partition_pins [list $pin [dict get $pin_limits $master/$name]]
    }
  }
}
puts "CLOSURE partition input pins with a slew limit: [llength $partition_pins]"

proc partition_slew_over {pins} {
  set over 0
  set worst 0
  foreach entry $pins {
    lassign $entry pin limit
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      continue
    }
    if {$slew > $limit} {
      incr over
    }
    set worst [expr {max($worst, $slew)}]
  }
  return [list $over [format %.1f $worst]]
}
proc report_round {stage} {
  lassign [partition_slew_over $::partition_pins] over worst
  puts "CLOSURE $stage: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count],\
    partition pins over their limit $over (worst $worst ps)"
  report_tns -digits 1
}
report_round before
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# STATE BEFORE THE CHANGE
# Fill comes out first, so that new and resized cells can be legalized into the gaps.
source [file join [file dirname [info script]] reroute_changed.tcl]
remove_fillers
set before [instance_state $block]
set net_before [routed_net_pins $block]
global_route -start_incremental

# SLEW AND CAPACITANCE
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
report_round "design repair"

# HOLD INTO THE PARTITIONS
# Each partition pin whose hold slack is under the partitions' floor is repaired alone, with the
# partition's setup margin kept.
for {set round 1} {$round <= 3} {incr round} {
  set short {}
  foreach path [find_timing_paths -path_delay min -to [lmap entry $partition_pins {lindex $entry 0}] \
      -slack_max [expr {$partition_hold_floor - 0.001}] -group_path_count 100000 -endpoint_path_count 1] {
    lappend short [get_property $path endpoint]
  }
  puts "CLOSURE round $round: [llength $short] partition pins under the hold floor"
  if {![llength $short]} {
    break
  }
  foreach pin $short {
    rsz::repair_hold_pin $pin [sta::time_ui_sta $partition_setup_margin] [sta::time_ui_sta $partition_hold_floor] \
      0 0.2 10
  }
  report_round "partition hold $round"
}

# SETUP AND HOLD
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
report_round "timing repair"

# LEGALIZATION AND ROUTING
legalize_changed $block $before
reroute_changed $block $before $net_before $neighbour_margin 7_closure 0

# Antenna check on the new wires, repaired as the flow's detailed route does.
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/7_closure_antenna_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
  if {[drt::detailed_route_num_drvs] != 0 || [check_antennas]} {
    utl::error FLW 995 "Antenna repair left violations"
  }
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# RESULTS
# The flow's final report and GDS merge take 6_1_fill from here, as after a fresh route.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
