# PARTITION AND SRAM CLOCKS
if {[llength $::partition_clock_pins]} {
  source [file join [file dirname [info script]] cts_partition_clock.tcl]
}
# With clock leaves split below, the SRAM clocks are tuned after the split, on the tree as it stays.
set leaves_split [expr {[info exists ::env(FBD_TREE_CLOCK_LEAVES)] && $::env(FBD_TREE_CLOCK_LEAVES)}]
if {!$leaves_split} {
  source [file join [file dirname [info script]] cts_sram_clock.tcl]
}

# CLOCK LEAVES
# The top's registers are sparse along the band, so the tree builder's sink clusters reach up to
# 150 um from their leaf buffer (clock slew up to 97 ps at the typical corner against 60), and the core
# reset synchronizer's last stage ends the slowest branch of the register tree (53.3 ps after the mean
# of the port registers at the slow corner, against 47.2): leaf nets are split and the listed
# registers move to an earlier net here, at the tree stage (flow/scripts/clock_leaves_lib.tcl), rather
# than on the routed database, where routing the changes again did not converge
# (runs/top-clock-leaves.rst).
if {$leaves_split} {
  source [file join [file dirname [info script]] clock_leaves_lib.tcl]
  set ::clock_tree_built 1
  read_sdc $::env(FBD_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set hooks [clock_leaf_hooks [ord::get_db_block] $::env(CLOCK_EARLIER) $::env(CLOCK_LEAF_RADIUS) \
    $::env(CLOCK_EARLIER_BY)]
  clock_leaf_split [ord::get_db_block] $::env(CLOCK_LEAF_RADIUS)
  clock_leaf_apply $hooks
  if {[info exists ::env(FBD_GATE_TAP_REGISTERS)] && $::env(FBD_GATE_TAP_REGISTERS) ne ""} {
    source [file join [file dirname [info script]] cts_gate_taps.tcl]
  }
  source [file join [file dirname [info script]] cts_sram_clock.tcl]

  # Registers on port paths still clocked late against their clock's mean, with the tree now as it
  # stays, move to an earlier net, each by its own lateness: within the leaf radius directly, and
  # within twice it through a buffer of their own, because a net twice the radius away gave two
  # registers 68.7 ps of clock slew at the typical corner against 60, and the nets within the radius
  # came 60 to 96 ps early on the first build on the mended partitions. Early ones, and late ones
  # with no such net, are left to the routed top's timing step.
  if {[info exists ::env(PORT_REGISTER_MARGIN)] && $::env(PORT_REGISTER_MARGIN) ne ""} {
    estimate_parasitics -placement
    set hooks {}
    foreach {name offset pin} [port_register_outliers $::env(PORT_REGISTER_MARGIN) $::env(PORT_REGISTER_EXCLUDED)] {
      if {$offset > 0} {
        lappend hooks {*}[clock_leaf_hooks [ord::get_db_block] [list $name] $::env(CLOCK_LEAF_RADIUS) $offset \
          [expr {2 * $::env(CLOCK_LEAF_RADIUS)}] $::env(PORT_REGISTER_BUFFER) $::env(PORT_REGISTER_BUFFER_DELAY)]
      }
    }
    clock_leaf_apply $hooks
  }
}

# SCAN ORDER BY CLOCK LEAF
if {[info exists ::env(FBD_SCAN_LEAF_ORDER)] && $::env(FBD_SCAN_LEAF_ORDER)} {
  source [file join [file dirname [info script]] scan_leaf_order.tcl]
}

# CONSTRAINTS ON THE BUILT TREE
# The port delays count from the mean clock arrival at the registers, which exists only now that the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FBD_SDC)
estimate_parasitics -placement

# TIMING REPAIR
# Flops stay LVT with the tree, so repair may size them but not change their flavour.
set_dont_use [get_lib_cells {*/DFF*_ASAP7_75t_R */DFF*_ASAP7_75t_SL */SDF*_ASAP7_75t_R */SDF*_ASAP7_75t_SL}]
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 20 -format end -digits 1
report_checks -path_delay min -digits 1
# Near-critical paths take SLVT first, so that repair has fewer of them to buffer and size.
source [file join [file dirname [info script]] slvt_critical.tcl]
swap_critical_to_slvt $::env(FBD_SLVT_SLACK) $::env(FBD_SLVT_SHARE) {estimate_parasitics -placement}
# The partitions' inputs take no data earlier than a tenth of the period, so the top pads every short
# path into them and needs more hold buffers than the default share allows.
if {[info exists ::env(FBD_MAX_BUFFER_PERCENT)]} {
  repair_timing_helper -max_buffer_percent $::env(FBD_MAX_BUFFER_PERCENT)
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
report_design_area

# PARTITION BRANCHES
# The trunk is balanced in whole stages before the gate and SRAM taps and the legalization above,
# and stood 32 ps apart at the end of the trial top's tree stage, so the branches' buffers take their
# flavours here, with the tree as it stays (partition_branches.tcl). The routed top's timing step
# balances them again on the extracted wires.
if {[llength $::partition_clock_pins]} {
  source [file join [file dirname [info script]] partition_branches.tcl]
  estimate_parasitics -placement
  balance_partition_branches $::env(PARTITION_BRANCH_AIM) {estimate_parasitics -placement}
}
