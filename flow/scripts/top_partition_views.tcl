source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
file mkdir $views

# CONSTRAINTS
# The partition's own constraints without set_driving_cell. write_timing_model would count the
# driving cell into every arc from a port, which the top's own drivers then count again.
set source_sdc [open $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).sdc]
set view_sdc [open $views/$design.sdc w]
foreach line [split [read $source_sdc] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $view_sdc $line
  }
}
close $source_sdc
close $view_sdc
read_sdc $views/$design.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# A routed source has its extracted SPEF beside it, which must then be read. A placed source is
# estimated from placement.
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {[string match 6_* $::env(ABSTRACT_SOURCE)]} {
  if {![file exists $spef]} {
    utl::error FLW 932 "No extracted parasitics for the routed view source: $spef"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# VIEWS
# One corner is loaded in each session, so the view carries that corner's clock-to-output.
set_clock_latency -source 0 [all_clocks]
source [file join [file dirname [info script]] view_pin_limits.tcl]
foreach corner $::env(CORNERS) {
  write_timing_model -scene $corner $views/${design}_$corner.lib
  limit_view_pin_slew $views/${design}_$corner.lib
}
write_abstract_lef -bloat_occupied_layers $views/$design.lef
