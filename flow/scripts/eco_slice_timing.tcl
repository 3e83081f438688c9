source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ROUTED PATCH
# Placement parasitics read the copied cones 70 to 80 ps faster than their routing came out, so the
# last setup fix is made here, on the extracted wires of the routed patch. Only threshold voltage
# changes: an SLVT twin has the same footprint and pins, so no cell moves and no wire changes.
set routed $::env(RESULTS_DIR)/7_eco_route.odb
set spef $::env(RESULTS_DIR)/7_eco_after.spef
foreach file [list $routed $spef] {
  if {![file exists $file]} {
    utl::error FLW 970 "There is no $file from the ECO's routing"
  }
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
  puts "ECO TIMING $stage: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  report_tns -digits 1
}
report_round before
report_checks -path_delay max -group_path_count 10 -format end -digits 1

# SLVT ON THE FAILING PATHS
# Each round swaps the cells of every path within the flow's SLVT slack, then times again.
source [file join [file dirname [info script]] slvt_critical.tcl]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
for {set round 1} {$round <= 4} {incr round} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $setup_margin} {
    break
  }
  swap_critical_to_slvt $::env(FBD_SLVT_SLACK) $::env(FBD_SLVT_SHARE) [list read_corners $spef]
  report_round "round $round"
}
report_checks -path_delay max -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# RESULTS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
