set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set problems {}

# LIBRARIES
# The kit's Liberty warns about timing groups on output pins by the thousand.
suppress_msg 1212
set kit /opt/orfs/flow/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
# The sequential cells come from the top's sign-off folder, where sign-off keeps the copy that it times
# with. The kit's clock gates have a falling-only CLK to GCLK arc whose condition is true once SE is held
# at 1, and OpenSTA then disables the default arc, so no rising edge would pass a gate in shift mode.
set mended [file join $::env(FLAT_TOP) liberty {*}[lrange [file split [file normalize $kit]] 1 end]]
foreach vt {L R SL} {
  foreach file [list AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
      OA_${vt}VT_${process}_nldm_211120.lib.gz SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz] {
    read_liberty $kit/asap7sc7p5t_$file
  }
  set sequential $mended/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  if {![file readable $sequential]} {
    puts "FLAT $mode $corner FAIL: no sign-off copy of the sequential cells at $sequential"
    exit 1
  }
  read_liberty $sequential
}
# The memories have a typical view only, which stands in at both corners.
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64} {
  read_liberty $kit/$macro.lib
}

# NETLISTS
set folders [dict create fbd_slice $::env(FLAT_SLICE) fbd_header $::env(FLAT_HEADER) fbd_top $::env(FLAT_TOP)]
dict for {level folder} $folders {
  read_verilog $folder/layout/final.v
}
link_design -no_black_boxes fbd_top

# PARASITICS
set parasitics {}
dict for {level folder} $folders {
  set spef $folder/parasitics/$process.spef
  if {![file readable $spef]} {
    lappend problems "no $spef"
  } elseif {[lindex [exec grep -m 1 {^\*DESIGN } $spef] 1] ne $level} {
    lappend problems "$spef is not of $level"
  } else {
    dict set parasitics $level $spef
  }
}
if {[dict exists $parasitics fbd_top]} {
  read_spef [dict get $parasitics fbd_top]
}
# Every partition copy takes its level's SPEF under its instance, and the top's nets end on its pins.
foreach {instance level} {u_slice0 fbd_slice u_slice1 fbd_slice u_slice2 fbd_slice u_slice3 fbd_slice
    u_header fbd_header} {
  if {[get_property [get_cells $instance] ref_name] ne $level} {
    lappend problems "$instance is not an instance of $level"
  } elseif {[dict exists $parasitics $level]} {
    read_spef -path $instance [dict get $parasitics $level]
  }
}

# CONSTRAINTS
# The port budgets count from the propagated clock arrival at the registers, as in sign-off. The top's
# sign-off takes the partitions as macros, so its mean arrival is over the top's own registers, while
# here the partitions' registers are flat too. The session reads a copy of the top's constraints in
# which the arrival helper leaves out the registers inside the partition instances.
set copies $::env(FLAT_REPORTS)/constraints.$mode.$corner
file mkdir $copies
foreach file [glob constraints/fbd_top*.sdc] {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set helper [lsearch -exact $lines "source /opt/signoff/sdc.tcl"]
  if {[file tail $file] eq "fbd_top.sdc"} {
    if {$helper < 0} {
      puts "FLAT $mode $corner FAIL: $file does not source the clock arrival helper"
      exit 1
    }
    set lines [linsert $lines $helper+1 "source [file normalize [file join [file dirname [info script]] flat_top_registers.tcl]]"]
  }
  set stream [open [file join $copies [file tail $file]] w]
  puts -nonewline $stream [join $lines \n]
  close $stream
}
set clock_tree_built 1
source $copies/fbd_top_$mode.sdc
if {![info exists ::flat_top_registers] || $::flat_top_registers == 0} {
  lappend problems "the port budgets' mean arrival was not taken over the top's own registers"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
# The top's constraints derate only its own register files. The partitions' SRAM views are typical
# only too, so they get the 10% derate of the partitions' own constraints.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# REPORTS
# Setup is checked at the slow corner, and hold at both, because the partitions' views leave out
# their own OCV and hold across a partition's pins has been worse at the slow corner.
set reports $::env(FLAT_REPORTS)/$mode.$corner
set checks [dict get {slow {setup hold} fast {hold}} $corner]
foreach check $checks {
  set delay [dict get {setup max hold min} $check]
  report_checks -path_delay $delay -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
    > $reports.$check.paths.rpt
}
report_parasitic_annotation -report_unannotated > $reports.parasitics.rpt
# A mode may leave endpoints without a clock, so the driver holds them against the other mode.
check_setup -verbose -unconstrained_endpoints > $reports.unconstrained.rpt
set clean [check_setup -verbose -no_clock -loops -multiple_clock -generated_clocks > $reports.check_setup.rpt]

# SLACK
foreach check $checks {
  set delay [dict get {setup max hold min} $check]
  set wns [worst_slack -$delay]
  dict set summary $check wns $wns
  dict set summary $check tns [total_negative_slack -$delay]
  dict set summary $check violators [sta::endpoint_violation_count $delay]
  if {![string is double -strict $wns] || abs($wns) > 1e20} {
    lappend problems "no $check path timed"
  } elseif {$wns < 0} {
    lappend problems "$check slack [format %.1f $wns] ps"
  }
}

# ANNOTATION
# A driver whose net has no load (a spare tie cell, an unused SRAM output) has no parasitics to read.
proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  if {[$pin net] eq "NULL"} {
    return 0
  }
  set pins [[$pin net] connected_pin_iterator]
  set found 0
  while {[$pins has_next] && !$found} {
    set other [$pins next]
    set found [expr {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])}]
  }
  $pins finish
  return $found
}
set lines [split [read [open $reports.parasitics.rpt]] \n]
set whole [lsearch -regexp $lines {^Found \d+ unannotated drivers\.$}]
set partial [lsearch -regexp $lines {^Found \d+ partially unannotated drivers\.$}]
set unannotated 0
if {$whole < 0 || $partial < $whole} {
  lappend problems "unreadable $reports.parasitics.rpt"
  set unannotated ?
} else {
  foreach name [lrange $lines $whole+1 $partial-1] {
    incr unannotated [loaded [string trim $name]]
  }
  incr unannotated [lindex [lindex $lines $partial] 1]
  if {$unannotated} {
    lappend problems "$unannotated loaded nets without parasitics"
  }
}

# TIMING SETUP
set unconstrained [llength [lsearch -all -regexp [split [read [open $reports.unconstrained.rpt]] \n] {^ }]]
if {!$clean} {
  set messages [lsearch -all -inline -regexp [split [read [open $reports.check_setup.rpt]] \n] {^\S}]
  lappend problems "check_setup: [join $messages {; }]"
}

# SUMMARY
foreach check $checks {
  set delay [dict get {setup max hold min} $check]
  report_checks -path_delay $delay -group_path_count 5 -sort_by_slack -format end
  puts [format "FLAT %s %s %s wns=%.1fps tns=%.1fps violators=%d unannotated=%s unconstrained=%d" \
    $mode $corner $check [dict get $summary $check wns] [dict get $summary $check tns] \
    [dict get $summary $check violators] $unannotated $unconstrained]
}
if {[llength $problems]} {
  puts "FLAT $mode $corner FAIL: [join $problems {, }]"
  exit 1
}
puts "FLAT $mode $corner OK"
exit 0
