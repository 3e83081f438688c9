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
# PARTITION CLOCK BRANCHES
# Routing parts the branches that the tree stage matched on estimated wires: on the routed trial top
# the partitions' registers stood 64.4 ps apart at SS, against 32 ps at its tree stage. Their buffers
# take their flavours again on the extracted wires (partition_branches.tcl), before the setup fix, as
# every path into or out of a partition moves with them. On that top, 13 swaps left 20.2 ps at SS and
# 20.8 ps at FF.
if {[info exists ::env(PARTITION_BRANCH_AIM)]} {
  source [file join [file dirname [info script]] partition_branches.tcl]
  balance_partition_branches $::env(PARTITION_BRANCH_AIM)
  read_corners $spef
  report_round "partition branches"
}

source [file join [file dirname [info script]] slvt_critical.tcl]
set setup_margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 5}]
# ROUTED_HOLD_FLOOR (ps) turns on the hold guard and the two steps below it (the top's build sets
# it); without it the step swaps as the ECO's timing step always did.
set hold_floor [expr {[info exists ::env(ROUTED_HOLD_FLOOR)] ? $::env(ROUTED_HOLD_FLOOR) : ""}]
set ::slvt_escaped_lookup [expr {$hold_floor ne ""}]
for {set round 1} {$round <= 4} {incr round} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $setup_margin} {
    break
  }
  swap_critical_to_slvt $::env(FBD_SLVT_SLACK) $::env(FBD_SLVT_SHARE) [list read_corners $spef] $hold_floor
  report_round "round $round"
}

# HOLD BUFFERS ON SETUP MISSES
# Where setup still fails on a path padded for hold, as on the top's command inputs whose registers
# are clocked early, a few of its hold buffers take their SLVT twins, each counted as 8 ps gained at
# SS and 5 ps lost at FF: a path takes as many as its setup miss needs, and no more than its hold
# slack above the floor pays for.
# A path that starts or ends at a partition counts as missing below ROUTED_PARTITION_SETUP_MARGIN
# (ps) when that is set: a partition's timing view gives its inner clock and data delays without
# the 5% OCV of its own constraints, so the top sees such paths about 20 ps better than the flat
# timing does (pix0_ready into slice 0's link registers: +11.0 ps at the top, -9.5 ps flat, on the
# top of commit 31f00f0). Hold on such a path is seen about 10 ps better than flat too, so its hold
# buffers keep ROUTED_PARTITION_HOLD_FLOOR (ps) of hold slack rather than the floor above.
set hold_gain_ss 8.0
set hold_cost_ff 5.0
set partition_margin [expr {[info exists ::env(ROUTED_PARTITION_SETUP_MARGIN)] ?
  $::env(ROUTED_PARTITION_SETUP_MARGIN) : $setup_margin}]
set partition_floor [expr {[info exists ::env(ROUTED_PARTITION_HOLD_FLOOR)] ?
  $::env(ROUTED_PARTITION_HOLD_FLOOR) : $hold_floor}]
proc at_partition {path} {
  foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[catch {get_cells -quiet -of_objects $point} inst] || $inst eq ""} {
      continue
    }
    if {[get_property $inst ref_name] in {fbd_slice fbd_header}} {
      return 1
    }
  }
  return 0
}
for {set round 1} {$hold_floor ne "" && $round <= 3} {incr round} {
  set plans {}
  foreach path [find_timing_paths -path_delay max -slack_max [expr {max($setup_margin, $partition_margin) - 0.001}] \
      -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set partition [at_partition $path]
    set margin [expr {$partition ? max($setup_margin, $partition_margin) : $setup_margin}]
    set floor [expr {$partition ? max($hold_floor, $partition_floor) : $hold_floor}]
    set need [expr {$margin - [sta::time_sta_ui [$path slack]]}]
    if {$need <= 0} {
      continue
    }
    set buffers {}
    foreach pin [[$path path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && [string match hold* [lindex [split [get_full_name $inst] /] end]]
          && [regexp {^(.*)_ASAP7_75t_[RL]$} [get_property $inst ref_name] -> stem]
          && [lsearch -exact $buffers $inst] < 0} {
        lappend buffers $inst
      }
    }
    lappend plans [list $need $buffers $floor [$path pin]]
  }
  # With ROUTED_HOLD_BUFFER_TRIALS = 1 (the top's build), each hold buffer on such a path tries its
  # next faster twin, one flavour at a time, timed on the extracted wires, until the path meets its
  # margin; a trial stays only where the buffer's hold slack keeps the path's floor. The counts above
  # had let a partition floor of 20 ps stop every swap on pix0_ready into slice 0 (+12.7 ps at the
  # top and -9.6 ps flat on the build of commit c4bf726), where an LVT twin costs 2.4 ps at FF for
  # 6.9 ps at SS, not the 5 ps the counts take for an SLVT one.
  if {[info exists ::env(ROUTED_HOLD_BUFFER_TRIALS)] && $::env(ROUTED_HOLD_BUFFER_TRIALS)} {
    set tried 0
    foreach plan $plans {
      lassign $plan need buffers floor endpoint
      set path [lindex [find_timing_paths -path_delay max -to $endpoint] 0]
      set margin [expr {[sta::time_sta_ui [$path slack]] + $need}]
      foreach inst $buffers {
        set path [lindex [find_timing_paths -path_delay max -to $endpoint] 0]
        while {[sta::time_sta_ui [$path slack]] < $margin
               && [regexp {^(.*)_ASAP7_75t_(R|L)$} [set master [get_property $inst ref_name]] -> stem flavour]} {
          set twin ${stem}_ASAP7_75t_[dict get {R L L SL} $flavour]
          replace_cell $inst [lindex [get_lib_cells */$twin] 0]
          read_corners $spef
          incr tried
          set hold [hold_slack_ps $inst]
          set path [lindex [find_timing_paths -path_delay max -to $endpoint] 0]
          if {$hold < $floor} {
            replace_cell $inst [lindex [get_lib_cells */$master] 0]
            read_corners $spef
            set path [lindex [find_timing_paths -path_delay max -to $endpoint] 0]
            puts [format "ROUTED SLVT hold buffer %s kept as %s (hold %.1f ps with %s, floor %.1f)" \
              [get_full_name $inst] $master $hold $twin $floor]
            break
          }
          puts [format "ROUTED SLVT hold buffer %s takes %s: setup %.1f ps at %s, hold %.1f ps" [get_full_name $inst] \
            $twin [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]] $hold]
        }
        if {[sta::time_sta_ui [$path slack]] >= $margin} {
          break
        }
      }
    }
    report_round "hold buffer trials"
    break
  }
  set swaps {}
  set taken {}
  foreach plan $plans {
    lassign $plan need buffers floor
    if {![llength $buffers]} {
      continue
    }
    set hold [tcl::mathfunc::min {*}[lmap inst $buffers {hold_slack_ps $inst}]]
    set count [expr {min([llength $buffers], int(ceil($need / $hold_gain_ss)),
      int(floor(($hold - $floor) / $hold_cost_ff)))}]
    foreach inst [lrange $buffers 0 [expr {$count - 1}]] {
      set name [get_full_name $inst]
      if {![dict exists $taken $name]} {
        dict set taken $name 1
        regexp {^(.*)_ASAP7_75t_[RL]$} [get_property $inst ref_name] -> stem
        lappend swaps [list $inst [lindex [get_lib_cells */${stem}_ASAP7_75t_SL] 0]]
      }
    }
  }
  if {![llength $swaps]} {
    break
  }
  foreach swap $swaps {
    replace_cell {*}$swap
  }
  read_corners $spef
  puts "ROUTED SLVT hold buffers on setup misses: [llength $swaps] swapped"
  report_round "hold buffers $round"
}

# SLEW
# Drivers of nets over the slew limit take their SLVT twins too, where hold allows: the worst hold
# path through the driver keeps the hold floor, and a path that starts or ends at a partition keeps
# the partition's floor after the swap's cost. On the top of commit 31f00f0 this step took the
# top's worst hold from 8.6 to 2.3 ps, among others with an INVx2 on the message repeater's east
# output into slice 2, where flat timing read -5.1 ps; with the partition's floor it keeps 20 of
# the 212 drivers and hold at 8.6 ps, and leaves 40 slew violations of 254 rather than 10.
proc partition_hold_allows {inst} {
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  foreach path [find_timing_paths -path_delay min -through $outputs -group_path_count 20 \
      -endpoint_path_count 1 -slack_max [expr {$::partition_floor + $::hold_cost_ff - 0.001}]] {
    if {[at_partition $path]} {
      return 0
    }
  }
  return 1
}
puts "ROUTED SLVT slew violations before: [sta::max_slew_violation_count]"
if {$hold_floor ne "" && [sta::max_slew_violation_count] > 0} {
  swap_slew_drivers_to_slvt $hold_floor [list read_corners $spef] partition_hold_allows
  report_round "slew"
  puts "ROUTED SLVT slew violations after: [sta::max_slew_violation_count]"
}

# PORT REGISTER CLOCKS
# The clock driver of each register on a port path clocked further than the sign-off's limit less
# ROUTED_PORT_REGISTER_MARGIN (ps) from its clock's mean (clock_leaves_lib.tcl) takes its next
# faster twin if the register is late, or its next slower one if early, for the last picoseconds,
# and so does every buffer above it that clocks nothing else, as a reset leaf's own delay buffers
# and repeaters. The tree stage moved the late ones to earlier nets already, where it found one.
# With ROUTED_PORT_REGISTER_MEAN = all (the top's build), the offsets count from the mean of all the
# clock's registers at each corner, as sign-off's do, and each buffer up the register's clock path
# may take a twin (port_register_clocks.tcl).
if {$hold_floor ne "" && [info exists ::env(ROUTED_PORT_REGISTER_MARGIN)]
    && [info exists ::env(ROUTED_PORT_REGISTER_MEAN)] && $::env(ROUTED_PORT_REGISTER_MEAN) eq "all"} {
  source [file join [file dirname [info script]] clock_leaves_lib.tcl]
  source [file join [file dirname [info script]] port_register_clocks.tcl]
  balance_port_register_clocks $::env(ROUTED_PORT_REGISTER_MARGIN) $::env(PORT_REGISTER_EXCLUDED) $setup_margin \
    $hold_floor [list read_corners $spef]
  report_round "port register clocks"
} elseif {$hold_floor ne "" && [info exists ::env(ROUTED_PORT_REGISTER_MARGIN)]} {
  source [file join [file dirname [info script]] clock_leaves_lib.tcl]
  set flavours {R L SL}
  set swapped {}
  foreach {name offset pin} [port_register_outliers $::env(ROUTED_PORT_REGISTER_MARGIN) $::env(PORT_REGISTER_EXCLUDED)] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set first 1
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set loads [llength [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]]
      if {!$first && $loads > 1} {
        break
      }
      set inst [$driver getInst]
      if {![regexp {^(BUF.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> stem flavour]} {
        break
      }
      set level [expr {[lsearch -exact $flavours $flavour] + ($offset > 0 ? 1 : -1)}]
      if {$level >= 0 && $level < [llength $flavours] && ![dict exists $swapped [$inst getName]]} {
        dict set swapped [$inst getName] 1
        set twin ${stem}_ASAP7_75t_[lindex $flavours $level]
        replace_cell [$inst getName] [lindex [get_lib_cells */$twin] 0]
        puts [format "ROUTED SLVT clock buffer %s of %s (%+.1f ps off the mean) takes %s" [$inst getName] \
          $name $offset $twin]
      }
      set first 0
      set net [[$inst findITerm A] getNet]
    }
  }
  read_corners $spef
  report_round "port register clocks"
}

# CLOCK LEAVES ON SETUP MISSES
# A register that still misses setup, with every cell on its path SLVT already, takes the next slower
# twin of its clock leaf's driver where that improves the worst setup and hold keeps its floor (or
# the worst hold before the round, where that was lower already): the header unit's lookup slot
# registers, clocked 35 ps before the port registers' mean, missed setup from hdr_credit[2] by
# 1.5 ps at sign-off (runs/issue-mends-build.rst). Each round tries one leaf.
# The rounds go on up to ROUTED_LEAF_SETUP_MARGIN (ps), because sign-off reads its own extraction:
# on the slice of this build the step read +0.1 ps where sign-off read -0.2 ps, on pix_ready into
# the link's output register (runs/aligner-window-rework.rst).
set leaf_flavours {SL L R}
set leaf_margin [expr {[info exists ::env(ROUTED_LEAF_SETUP_MARGIN)] ? $::env(ROUTED_LEAF_SETUP_MARGIN) : 0}]
for {set round 1} {$hold_floor ne "" && $round <= 4} {incr round} {
  set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$setup_before >= $leaf_margin} {
    break
  }
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  set leaf NULL
  set endpoint_cell [[$path pin] instance]
  if {$endpoint_cell ne "NULL" && ![string match ICG* [get_property $endpoint_cell ref_name]]
      && ![[[sta::sta_to_db_inst $endpoint_cell] getMaster] isBlock]} {
    foreach clock_pin [get_pins -of_objects $endpoint_cell] {
      if {[get_property $clock_pin is_register_clock]} {
        set net [[sta::sta_to_db_pin $clock_pin] getNet]
        if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
          set leaf [[$net getFirstOutput] getInst]
        }
      }
    }
  }
  if {$leaf eq "NULL" || ![regexp {^(BUF.*)_ASAP7_75t_(SL|L)$} [[$leaf getMaster] getName] -> stem flavour]} {
    break
  }
  set master [[$leaf getMaster] getName]
  set twin ${stem}_ASAP7_75t_[lindex $leaf_flavours [expr {[lsearch -exact $leaf_flavours $flavour] + 1}]]
  # Hold keeps the floor, or where a path already stood below it, the worst hold as it stood: on the
  # mode-11 revision's slice a scan path at 1.8 ps, which no leaf drives, refused every leaf against
  # a 3 ps floor and left pix_ready into the link's output register at -0.5 ps.
  set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_keep [expr {min($hold_floor, $hold_before)}]
  replace_cell [$leaf getName] [lindex [get_lib_cells */$twin] 0]
  set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$setup_after <= $setup_before || $hold_after < $hold_keep} {
    replace_cell [$leaf getName] [lindex [get_lib_cells */$master] 0]
    puts [format "ROUTED SLVT clock leaf %s of %s kept as %s (setup %.1f, hold %.1f ps with %s)" [$leaf getName] \
      [get_full_name $endpoint_cell] $master $setup_after $hold_after $twin]
    break
  }
  puts [format "ROUTED SLVT clock leaf %s of %s takes %s" [$leaf getName] [get_full_name $endpoint_cell] $twin]
  report_round "clock leaf $round"
}

# LAST ROUND
# The hold-buffer swaps and the port register's clock driver leave other paths as the worst, which
# the rounds above never saw within the SLVT slack (u_header/pay_valid[3] into a payload queue's
# clock gate, -1.7 ps behind five RVT repeaters with 383 ps of hold slack, on the build of commit
# bf7a7ab), so they get one more round.
if {$hold_floor ne "" && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
  swap_critical_to_slvt $::env(FBD_SLVT_SLACK) $::env(FBD_SLVT_SHARE) [list read_corners $spef] $hold_floor
  report_round "last round"
}

report_checks -path_delay max -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# RESULTS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
