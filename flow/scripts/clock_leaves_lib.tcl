# CLOCK LEAVES
# Two fixes to a built clock tree, used by the tree stage (post_cts.tcl) on placement parasitics and by
# the routed top's clock stage (top_clock_leaves.tcl) on extracted ones:
# - Clock net split: a buffered clock net whose loads stand more than the radius from its driver is
#   split into groups of that radius. The group nearest the driver stays on it, and each other group
#   gets a copy of the driver, of the same cell and fed by the same net, at its centre, so that its
#   pins keep their depth in the tree. Where no group stands near the driver, the driver moves to the
#   largest group instead.
# - Port register hook: each named register moves to the buffered clock net of its own clock within
#   the radius whose arrival at the slow corner, plus the register's own wire delay, comes nearest
#   earlier_by (ps) ahead of its arrival, within half that either way. Given a far radius and a
#   buffer cell, a net beyond the radius and within the far radius may serve too, through a new
#   buffer of that cell beside the register, counted at buffer_delay (ps).
# Timing must be loaded with the tree's parasitics and propagated clocks before clock_leaf_hooks.

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
# A clock buffer of the tree: a buffer whose input and output nets are both clock nets
proc tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} {
    return 0
  }
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  return [expr {$input ne "NULL" && $output ne "NULL" && [$input getNet] ne "NULL"
    && [$output getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"
    && [[$output getNet] getSigType] eq "CLOCK"}]
}

# A cell whose outputs drive nothing, as the tree builder's dummy loads
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# The cell at the head of a net's chain of tree buffers: a clock gate, a port's driver or NULL
proc tree_head {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [tree_buffer [$driver getInst]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL"} {
    return NULL
  }
  return [[$driver getInst] getName]
}

# A clock net that reaches a macro or partition pin, directly or through tree buffers
proc clocks_macro {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {[tree_buffer $inst] && [clocks_macro [[$inst findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

# Port register hooks, as a register's clock pin, the net that it moves to and whether a buffer of
# buffer_cell stands between them
proc clock_leaf_hooks {block earlier radius earlier_by {far_radius 0} {buffer_cell ""} {buffer_delay 0}} {
  set hooks {}
  set limit [ord::microns_to_dbu $radius]
  set far_limit [ord::microns_to_dbu [expr {$buffer_cell eq "" ? 0 : $far_radius}]]
  foreach name $earlier {
    # The database keeps the brackets of a flattened register's name escaped.
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 972 "CLOCK_EARLIER names $name, which is not an instance of the top"
    }
    set clock_pin NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        set clock_pin $iterm
      }
    }
    if {$clock_pin eq "NULL"} {
      utl::error FLW 973 "$name has no clock pin on a clock net"
    }
    set pin [get_pins "[$inst getName]/[[$clock_pin getMTerm] getName]"]
    set clock [get_property $pin clocks]
    set own [get_property $pin arrival_max_rise]
    set own_driver [get_pins "[[[[$clock_pin getNet] getFirstOutput] getInst] getName]/Y"]
    set wire [expr {$own - [get_property $own_driver arrival_max_rise]}]
    # Estimated arrival on another net: its driver's arrival plus this pin's own wire delay
    set aim [expr {$own - $earlier_by}]
    set head [tree_head [$clock_pin getNet]]
    set best NULL
    set best_error {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || $net eq [$clock_pin getNet]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} {
        continue
      }
      set span [distance [center [$driver getInst]] [center $inst]]
      if {$span > max($limit, $far_limit)} {
        continue
      }
      set driver_pin [get_pins "[[$driver getInst] getName]/Y"]
      if {[get_property $driver_pin clocks] ne $clock || [tree_head $net] ne $head} {
        continue
      }
      # The SRAM clock delay chains and the partition branches are tuned to their own leads, which
      # a register's wire would move.
      if {[clocks_macro $net]} {
        continue
      }
      set buffered [expr {$span > $limit}]
      set estimate [expr {[get_property $driver_pin arrival_max_rise] + $wire + ($buffered ? $buffer_delay : 0)}]
      set error [expr {abs($estimate - $aim)}]
      if {$error > $earlier_by / 2.0} {
        continue
      }
      if {$best eq "NULL" || $error < $best_error} {
        set best $net
        set best_error $error
        set best_estimate $estimate
        set best_buffered $buffered
      }
    }
    if {$best eq "NULL"} {
      utl::warn FLW 974 "$name: no clock net of its clock within [expr {max($radius, $far_radius)}] um arrives\
        [expr {$earlier_by / 2.0}] to [expr {1.5 * $earlier_by}] ps earlier"
      continue
    }
    lappend hooks [list $clock_pin $best [expr {$best_buffered ? $buffer_cell : ""}]]
    puts [format "CLOCK hook %s from %s (%.1f ps at the slow corner) to %s%s (%.1f ps estimated)" $name \
      [[$clock_pin getNet] getName] $own [$best getName] [expr {$best_buffered ? " through a $buffer_cell" : ""}] \
      $best_estimate]
  }
  return $hooks
}

# Registers on port paths, as a dictionary of each register's name and its clock pin. The registers
# are those that paths from an input port end at in a setup check, so that a reset synchronizer's
# recovery check does not count, and every register in the fan-in of an output port. The worst path
# to an output names one register only, and missed the pixel links' reset leaves and the
# synchronizer that gated cmd_ready. The flow's constraints leave scan shift on, so the ports that
# sign-off's functional mode holds (excluded, a list of name patterns) are left out.
proc port_registers {excluded} {
  set inputs {}
  set outputs {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {[llength [lmap pattern $excluded {if {![string match $pattern $name]} continue; set pattern}]]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set pins {}
  foreach path_end [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$path_end check_role] eq "setup" && ![[$path_end pin] is_top_level_port]} {
      lappend pins [$path_end pin]
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      lappend pins $pin
    }
  }
  set registers {}
  foreach pin $pins {
    set cell [$pin instance]
    if {[string match ICG* [get_property $cell ref_name]] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell] {
      if {[get_property $clock_pin is_register_clock]} {
        dict set registers [get_full_name $cell] $clock_pin
      }
    }
  }
  return $registers
}

# Port registers clocked further from their clock's mean of such registers than the sign-off's
# limit (5% of the period, at least 30 ps) less margin (ps), as a list of a register's name, its
# arrival less the mean and its clock pin for each.
proc port_register_outliers {margin excluded} {
  set registers [port_registers $excluded]
  set arrivals {}
  dict for {name pin} $registers {
    dict lappend arrivals [get_name [lindex [get_property $pin clocks] 0]] [list $name [get_property $pin arrival_max_rise] $pin]
  }
  set outliers {}
  dict for {clock entries} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / double([llength $entries])}]
    set limit [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
    set count 0
    foreach entry $entries {
      lassign $entry name arrival pin
      if {abs($arrival - $mean) > $limit - $margin} {
        lappend outliers $name [expr {$arrival - $mean}] $pin
        incr count
      }
    }
    puts [format "CLOCK %s: %d port registers, mean %.1f ps, %d more than %.1f ps off it" $clock [llength $entries] \
      $mean $count [expr {$limit - $margin}]]
  }
  return $outliers
}

# Clock net split; prints what it split
proc clock_leaf_split {block radius} {
  set limit [ord::microns_to_dbu $radius]
  set copies 0
  set moves 0
  set split_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} {
      continue
    }
    set driver_inst [$driver getInst]
    set origin [center $driver_inst]
    # Leaf nets only: loads are registers, clock gates, tree buffers and dummy loads, at least one a
    # register or clock gate, and none a partition or macro
    set loads {}
    set leaf 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load_inst [$iterm getInst]
        set load_master [$load_inst getMaster]
        if {[$load_master isBlock]} {
          set leaf 0
        } elseif {[$load_master isSequential] || [string match ICG* [$load_master getName]]} {
          incr registers
        } elseif {[tree_buffer $load_inst]} {
        } elseif {[dummy_load $load_inst]} {
          # The tree builder's dummy loads stay with the driver.
          continue
        } else {
          set leaf 0
        }
        lappend loads [list $iterm [center $load_inst]]
      }
    }
    if {!$leaf || $registers == 0} {
      continue
    }
    set far 0
    foreach load $loads {
      if {[distance [lindex $load 1] $origin] > $limit} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    # Groups, seeded by the load farthest from the driver, each holding the loads within the radius
    set loads [lsort -decreasing -integer -index 2 [lmap load $loads {
      list {*}$load [distance [lindex $load 1] $origin]}]]
    set groups {}
    while {[llength $loads]} {
      set seed [lindex $loads 0 1]
      set group {}
      set rest {}
      foreach load $loads {
        if {[distance [lindex $load 1] $seed] <= $limit} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1 1}]] / [llength $group]}]
      lappend groups [list [list $x $y] [lmap load $group {lindex $load 0}]]
      set loads $rest
    }
    # The driver keeps the group whose centre is nearest, and moves to the largest where none is near.
    set kept 0
    set kept_distance [distance [lindex $groups 0 0] $origin]
    for {set i 1} {$i < [llength $groups]} {incr i} {
      set d [distance [lindex $groups $i 0] $origin]
      if {$d < $kept_distance} {
        set kept $i
        set kept_distance $d
      }
    }
    if {$kept_distance > $limit / 2} {
      set kept 0
      for {set i 1} {$i < [llength $groups]} {incr i} {
        if {[llength [lindex $groups $i 1]] > [llength [lindex $groups $kept 1]]} {
          set kept $i
        }
      }
      lassign [lindex $groups $kept 0] x y
      set box [$driver_inst getBBox]
      $driver_inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
      incr moves
    }
    set input_net [[$driver_inst findITerm A] getNet]
    set master [$driver_inst getMaster]
    for {set i 0} {$i < [llength $groups]} {incr i} {
      if {$i == $kept} {
        continue
      }
      lassign [lindex $groups $i] where group_loads
      set name "clock_leaf_copy_${copies}"
      set copy [odb::dbInst_create $block $master $name]
      set copy_net [odb::dbNet_create $block "${name}_net"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input_net
      [$copy findITerm Y] connect $copy_net
      foreach iterm $group_loads {
        $iterm disconnect
        $iterm connect $copy_net
      }
      lassign $where x y
      $copy setLocation [expr {$x - [[$copy getBBox] getDX] / 2}] [expr {$y - [[$copy getBBox] getDY] / 2}]
      $copy setPlacementStatus PLACED
      incr copies
    }
    lappend split_nets "[$net getName] ([llength $groups] groups)"
  }
  puts "CLOCK nets split: [llength $split_nets]; driver copies $copies, drivers moved $moves"
  foreach entry $split_nets {
    puts "CLOCK split $entry"
  }
}

# The hooks are made after the split, so that a tree net that takes a register is not split itself.
proc clock_leaf_apply {hooks} {
  set block [ord::get_db_block]
  foreach hook $hooks {
    lassign $hook clock_pin net buffer_cell
    $clock_pin disconnect
    if {$buffer_cell eq ""} {
      $clock_pin connect $net
      continue
    }
    # A hook beyond the radius drives its register through a buffer of its own beside it, so that
    # the tree net's long wire ends on one buffer input rather than on the register's clock pin.
    set stem "clock_hook_[incr ::clock_hook_count]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "${stem}_buffer"]
    set hook_net [odb::dbNet_create $block "${stem}_net"]
    $hook_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $hook_net
    $clock_pin connect $hook_net
    $buffer setLocation {*}[[$clock_pin getInst] getLocation]
    $buffer setPlacementStatus PLACED
  }
}
