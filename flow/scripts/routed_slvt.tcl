source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ROUTED DATABASE
# The last setup fix of a routed database is made on its extracted wires. Only threshold voltage
# changes: an SLVT twin has the same footprint and pins, so no cell moves and no wire changes.
set routed $::env(ROUTED_ODB)
set spef $::env(ROUTED_SPEF)
foreach file [list $routed $spef] {
  if {![file exists $file]} {
    utl::error FLW 970 "There is no $file"
  }
}
if {[file normalize [file dirname $routed]] eq [file normalize $::env(RESULTS_DIR)]
    && [file tail $routed] in {6_1_fill.odb 6_final.odb}} {
  utl::error FLW 971 "The step must not write over its source $routed"
}
read_db $routed
source $::env(PLATFORM_DIR)/setRC.tcl
proc read_corners {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_corners $spef
set ::clock_tree_built 1
read_sdc $::env(FBD_SDC)
set_propagated_clock [all_clocks]

proc report_round {stage} {
  puts "ROUTED SLVT $stage: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  report_tns -digits 1
}
report_round before
report_checks -path_delay max -group_path_count 10 -format end -digits 1

# SLVT ON THE FAILING PATHS
# Each round swaps the cells of every path within the flow's SLVT slack, then times again. Hold
# buffers and cells on paths within ROUTED_HOLD_FLOOR (ps) of a hold miss keep their flavour: the
# top's first step swapped pix0_ready's hold buffers and took its hold margin away.
source [file join [file dirname [info script]] slvt_critical.tcl]
set setup_margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 5}]
set hold_floor [expr {[info exists ::env(ROUTED_HOLD_FLOOR)] ? $::env(ROUTED_HOLD_FLOOR) : 10}]
for {set round 1} {$round <= 4} {incr round} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $setup_margin} {
    break
  }
  swap_critical_to_slvt $::env(FBD_SLVT_SLACK) $::env(FBD_SLVT_SHARE) [list read_corners $spef] $hold_floor
  report_round "round $round"
}

# SLEW
# Drivers of nets over the slew limit take their SLVT twins too, where hold allows.
puts "ROUTED SLVT slew violations before: [sta::max_slew_violation_count]"
if {[sta::max_slew_violation_count] > 0} {
  swap_slew_drivers_to_slvt $hold_floor [list read_corners $spef]
  report_round "slew"
  puts "ROUTED SLVT slew violations after: [sta::max_slew_violation_count]"
}
report_checks -path_delay max -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# RESULTS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
