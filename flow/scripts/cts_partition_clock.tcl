# PARTITION CLOCK TRUNK
# The partitions' clock pins hang on a trunk of their own. A feed runs east from the clock port along
# the bottom of the band to a common point above the middle of the strip, and a branch runs from there
# to each partition's pin. Every branch has the same length of wire and the same number of equal
# buffers, so the branches stay matched at every corner, where wire and buffer delay scale
# differently. A branch to a nearer pin first runs away from it and then folds back, with a buffer at
# the fold. Partitions with a shorter insertion of their own then get whole buffer stages at their
# pin, which scale with the corner as the partitions' own trees do. The top's own tree hangs on the
# feed's end at the common point, so that every path between a top register and a partition shares
# the feed's clock path and timing credits the feed's derates back (clock reconvergence pessimism):
# with the tree fed from the port apart from the trunk, the only common point was the port, and hold
# from the return bus into the partitions at the fast corner paid 5% early derate on the launch
# clock and 5% late on the capture clock over their whole length. The top's tree is then delayed at
# its root, or the partitions' branches are, until the top's registers meet the partitions'
# registers.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set stage_buffer BUFx16f_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
set stage_length 110.0
set fold_offset 2.16
set balance_tolerance 10.0
estimate_parasitics -placement

source [file join [file dirname [info script]] partition_branches.tcl]

proc pin_of {inst mterm_name} {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin lib_pin_name] eq $mterm_name} {
      return $pin
    }
  }
  error "[$inst getName] has no pin $mterm_name"
}

# insert_buffer appends a number to each name that it is given, so buffers and nets get different
# stems, and a new buffer is found by its load.
proc insert_ahead {cell pins location stem} {
  estimate_parasitics -placement
  insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name ${stem}_buffer -net_name ${stem}_net \
    -location $location
  set pin [lindex $pins 0]
  set iterm [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  return [get_pins [$driver getName]/A]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Partition pins and the trunk's height
set root_name ""
set partitions {}
set trunk_y 0.0
foreach entry $::partition_clock_pins {
  lassign $entry inst iterm net_name
  if {$root_name ne "" && $net_name ne $root_name} {
    error "partition clock pins sit on $root_name and $net_name"
  }
  set root_name $net_name
  set box [$iterm getBBox]
  set x [expr {double([$box xCenter]) / $microns}]
  set y [expr {double([$box yMax]) / $microns}]
  set trunk_y [expr {max($trunk_y, $y + 2.0)}]
  set master [[$inst getMaster] getName]
  lappend partitions [list $inst $iterm $x [view_insertion $master $::env(SLOW_LIB_FILES) slow] \
    [view_insertion $master $::env(FAST_LIB_FILES) fast]]
}
set ::fbd_partitions [lsort -real -index 2 $partitions]
set root_net [[$block findBTerm $root_name] getNet]
set tree_loads [lmap iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  pin_of [$iterm getInst] [[$iterm getMTerm] getName]
}]

# Common point and branch length
set west [lindex $::fbd_partitions 0 2]
set east [lindex $::fbd_partitions end 2]
set common_x [expr {($west + $east) / 2.0}]
set branch_length [expr {($east - $west) / 2.0}]
set stages [expr {int(ceil($branch_length / $stage_length))}]
set stage_step [expr {$branch_length / $stages}]

# Position along a branch, t um from the common point
proc branch_point {common_x direction fold t} {
  if {$t <= $fold} {
    return [expr {$common_x - $direction * $t}]
  }
  return [expr {$common_x - $direction * $fold + $direction * ($t - $fold)}]
}

# Branches, built from each pin back to the common point. Each has stages + 1 buffers: one at every
# stage step and one at its fold, or, where the fold falls on a step or there is none, one in the
# middle of its last step.
set ::pin_buffer_inputs {}
set ::branch_inputs {}
foreach partition $::fbd_partitions {
  lassign $partition inst iterm x
  set distance [expr {abs($x - $common_x)}]
  set direction [expr {$x >= $common_x ? 1 : -1}]
  set fold [expr {($branch_length - $distance) / 2.0}]
  set points {}
  for {set step 1} {$step <= $stages} {incr step} {
    lappend points [expr {$step * $stage_step}]
  }
  set on_step [expr {$fold < 1.0 || abs($fold / $stage_step - round($fold / $stage_step)) * $stage_step < 1.0}]
  lappend points [expr {$on_step ? ($stages - 0.5) * $stage_step : $fold}]
  set points [lsort -real -decreasing $points]

  $iterm connect $root_net
  set loads [list [pin_of $inst [[$iterm getMTerm] getName]]]
  foreach t $points {
    set point_y [expr {$t < $fold ? $trunk_y + $fold_offset : $trunk_y}]
    set input [insert_ahead $stage_buffer $loads [list [branch_point $common_x $direction $fold $t] $point_y] \
      partition_branch]
    if {$t == [lindex $points 0]} {
      lappend ::pin_buffer_inputs $input
    }
    set loads [list $input]
  }
  lappend ::branch_inputs [lindex $loads 0]
}
puts [format "partition clock branches: common point at %.1f um, %.1f um and %d buffers each" \
  $common_x $branch_length [expr {$stages + 1}]]

# Feed from the port to the common point, at the same step
set port_box [[$block findBTerm $root_name] getBBox]
set port_x [expr {double([$port_box xCenter]) / $microns + 3.0}]
set port_y [expr {double([$port_box yCenter]) / $microns}]
set loads $::branch_inputs
set feed_x $common_x
while {$feed_x > $port_x + $stage_step / 2.0} {
  set loads [list [insert_ahead $stage_buffer $loads [list $feed_x $trunk_y] partition_feed]]
  set feed_x [expr {$feed_x - $stage_step}]
}
set trunk_input [lindex $loads 0]

# Partitions with a shorter insertion of their own get whole stages at their pin
proc partition_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  foreach partition $::fbd_partitions {
    lassign $partition inst iterm x insertion
    set pin [pin_of $inst [[$iterm getMTerm] getName]]
    lappend arrivals [expr {[get_property $pin arrival_max_rise] + $insertion}]
  }
  return $arrivals
}
set arrivals [partition_arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set delays 0
set inputs {}
foreach partition $::fbd_partitions input $::pin_buffer_inputs index [lsearch -all $arrivals *] {
  lassign $partition inst iterm x
  set stage 20.0
  while {$latest - [set arrival [lindex [partition_arrivals] $index]] > $stage / 2.0 && $delays < 40} {
    set input [insert_ahead $stage_buffer [list $input] [list $x [expr {$trunk_y + $fold_offset}]] \
      partition_stage]
    set stage [expr {[lindex [partition_arrivals] $index] - $arrival}]
    incr delays
  }
  lappend inputs $input
}
set ::pin_buffer_inputs $inputs
set arrivals [partition_arrivals]
foreach arrival $arrivals partition $::fbd_partitions {
  lassign $partition inst iterm x insertion fast_insertion
  puts [format "partition clock %s: pin at %.1f ps, registers at %.1f ps (view insertion %.1f ps slow, %.1f ps fast)" \
    [$inst getName] [expr {$arrival - $insertion}] $arrival $insertion $fast_insertion]
}
puts "partition clock stages added at the pins: $delays"

# The top's own tree moves from the port to the feed's end. The repeaters that the clock net repair
# put between the port and the tree's root go, and the root takes the common point's net.
set common_net [[[sta::sta_to_db_inst [get_cells -of_objects [lindex $::branch_inputs 0]]] findITerm A] getNet]
set heads {}
set removed 0
foreach load $tree_loads {
  set iterm [[sta::sta_to_db_inst [get_cells -of_objects $load]] findITerm [get_property $load lib_pin_name]]
  while {[string match wire* [[$iterm getInst] getName]] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set repeater [$iterm getInst]
    set out_net [[$repeater findITerm Y] getNet]
    set next [lmap other [$out_net getITerms] { if {![$other isInputSignal]} continue; set other }]
    if {[llength $next] != 1} {
      break
    }
    foreach pin [$repeater getITerms] {
      $pin disconnect
    }
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $out_net
    incr removed
    set iterm [lindex $next 0]
  }
  $iterm disconnect
  $iterm connect $common_net
  lappend heads $iterm
}
set tree_loads [lmap iterm $heads { pin_of [$iterm getInst] [[$iterm getMTerm] getName] }]
set head_box [[[lindex $heads 0] getInst] getBBox]
set head_x [expr {double([$head_box xMin]) / $microns}]
set head_y [expr {double([$head_box yMin]) / $microns}]
puts [format "top clock tree: root %s on the common point's net %s, %d repeaters from the port removed" \
  [join [lmap iterm $heads {[$iterm getInst] getName}]] [$common_net getName] $removed]

# Delay the top's own tree until its registers meet the partitions' registers
proc top_register_arrival {root_clock} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock $root_clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match fbd_* $cell] && ![string match fake* $cell] && ![string match ICG* $cell]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [mean $arrivals]
}
set root_clock ""
foreach clock [all_clocks] {
  if {$root_name in [lmap source [get_property $clock sources] {get_full_name $source}]} {
    set root_clock [get_name $clock]
  }
}
set target [mean [partition_arrivals]]
set root_delays 0
while {[set top_arrival [top_register_arrival $root_clock]] < $target - $balance_tolerance && $root_delays < 40} {
  set tree_loads [list [insert_ahead $delay_buffer $tree_loads \
    [list [expr {$head_x - 1.5 * $root_delays}] $head_y] top_clock_delay]]
  incr root_delays
}

# Or delay the partitions' branches, behind the common point, if the top's tree is the later. Each
# branch takes its own delay buffer beside its first stage, so the common point's net keeps its
# strong driver: one BUFx2 at the common point driving all five branches' wires (about 37 fF) added
# some 140 ps in one step, and left the partitions' registers 99 ps after the top's
# (runs/partitions-rebuild.rst).
set trunk_delays 0
set branch_loads $::branch_inputs
while {$top_arrival > [set target [mean [partition_arrivals]]] + $balance_tolerance && $trunk_delays < 40} {
  set delayed {}
  set branch 0
  foreach load $branch_loads {
    set load_box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
    lappend delayed [insert_ahead $delay_buffer [list $load] \
      [list [expr {double([$load_box xMin]) / $microns}] [expr {double([$load_box yMin]) / $microns + 0.27}]] \
      partition_trunk_delay_${trunk_delays}_$branch]
    incr branch
  }
  set branch_loads $delayed
  incr trunk_delays
}
puts [format "top registers at %.1f ps against partition registers at %.1f ps, %d delay buffers at the tree's root, %d behind the common point" \
  $top_arrival $target $root_delays $trunk_delays]
