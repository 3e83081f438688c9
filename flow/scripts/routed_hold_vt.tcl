source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ROUTED DATABASE
# Hold misses left on a routed database are mended by threshold voltage alone: a data buffer on the
# missing path takes its next slower twin (SLVT to LVT to RVT), which has the same footprint and
# pins, so no cell moves and no wire changes. A swap stays only where the worst hold improves and
# the worst setup keeps ROUTED_HOLD_VT_SETUP (ps) or its value before the swap, whichever is lower.
set routed $::env(ROUTED_ODB)
set spef $::env(ROUTED_SPEF)
foreach file [list $routed $spef] {
  if {![file exists $file]} {
    utl::error FLW 980 "There is no $file"
  }
}
if {[file normalize $routed] eq [file normalize $::env(RESULTS_DIR)/6_1_fill.odb]} {
  utl::error FLW 981 "The step must not read the database that it writes, $routed"
}
read_db $routed
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(FBD_SDC)
set_propagated_clock [all_clocks]

set hold_floor [expr {[info exists ::env(ROUTED_HOLD_VT_FLOOR)] ? $::env(ROUTED_HOLD_VT_FLOOR) : 1}]
set setup_keep [expr {[info exists ::env(ROUTED_HOLD_VT_SETUP)] ? $::env(ROUTED_HOLD_VT_SETUP) : 5}]
set flavours {SL L R}

proc worst_ps {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}
puts [format "ROUTED HOLD VT before: setup %.1f ps, hold %.1f ps" [worst_ps max] [worst_ps min]]
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# SLOWER TWINS ON THE MISSING PATHS
# Each round takes the worst hold path and tries its data buffers from the endpoint back, one swap
# at a time. The round ends at the first swap that stays, and the step ends when hold reaches the
# floor or a round finds no swap that stays.
source [file join [file dirname [info script]] slvt_critical.tcl]
set swaps 0
for {set round 1} {$round <= 50 && [worst_ps min] < $hold_floor} {incr round} {
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
  set buffers {}
  foreach pin [[$path path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || [lsearch -exact $buffers $inst] >= 0 || [is_clock_instance $inst]} {
      continue
    }
    if {[regexp {^BUF[^_]*_ASAP7_75t_(SL|L)$} [get_property $inst ref_name]]} {
      set buffers [linsert $buffers 0 $inst]
    }
  }
  set kept 0
  foreach inst $buffers {
    set master [get_property $inst ref_name]
    regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> stem flavour
    set twin ${stem}_ASAP7_75t_[lindex $flavours [expr {[lsearch -exact $flavours $flavour] + 1}]]
    set setup_before [worst_ps max]
    set hold_before [worst_ps min]
    replace_cell [get_full_name $inst] [lindex [get_lib_cells */$twin] 0]
    set setup_after [worst_ps max]
    set hold_after [worst_ps min]
    if {$hold_after > $hold_before && $setup_after >= min($setup_keep, $setup_before)} {
      puts [format "ROUTED HOLD VT %s takes %s: setup %.1f ps, hold %.1f ps" [get_full_name $inst] $twin \
        $setup_after $hold_after]
      incr swaps
      set kept 1
      break
    }
    replace_cell [get_full_name $inst] [lindex [get_lib_cells */$master] 0]
  }
  if {!$kept} {
    puts [format "ROUTED HOLD VT: no slower twin on %s improves hold within setup" [get_full_name [$path pin]]]
    break
  }
}
puts [format "ROUTED HOLD VT after: %d swaps, setup %.1f ps, hold %.1f ps" $swaps [worst_ps max] [worst_ps min]]
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# RESULTS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
