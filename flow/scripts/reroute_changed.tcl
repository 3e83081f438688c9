# ECO PROCEDURES FOR A ROUTED DATABASE
# State before a change, legalization of the changed cells alone, and routing of the changed nets and
# of the nets of the cells beside them, with the router's fresh guides for those nets. Used by the
# top's clock stage (top_clock_leaves.tcl) and closure stage (top_closure.tcl), whose reports take
# the stage's name (stem). The partitions' post-route repair and the ECO stage (eco_slice.tcl) take
# the state, change and neighbour procedures from here.

proc instance_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc routed_net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

# Cells added, resized, moved and removed since the state 'before', as counts and the changed names
proc cell_changes {block before} {
  set after [instance_state $block]
  set changes [dict create added 0 resized 0 moved 0 removed 0 changed {}]
  dict for {name figures} $after {
    if {![dict exists $before $name]} {
      dict incr changes added
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $figures 0]} {
      dict incr changes resized
    } elseif {[dict get $before $name] ne $figures} {
      dict incr changes moved
    } else {
      continue
    }
    dict set changes changed $name 1
  }
  foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
      dict incr changes removed
    }
  }
  return $changes
}

# The changed cells (a dict of names) with every cell within 'margin' um of one added, and the
# number added. With blocks_beside = 0 a macro or partition beside a changed cell does not count.
proc cells_beside {block changed margin {blocks_beside 1}} {
  set margin [ord::microns_to_dbu $margin]
  set boxes {}
  foreach name [dict keys $changed] {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    if {!$blocks_beside && [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        if {![dict exists $changed [$inst getName]]} {
          dict set changed [$inst getName] 1
          incr neighbours
        }
        break
      }
    }
  }
  return [list $changed $neighbours]
}

# Nets whose pins changed since net_before, new nets and nets on a changed cell lose their wires. The
# count takes every such net with two pins or more, routed before or not.
proc unroute_touched {block net_before changed} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set touched [expr {![dict exists $net_before [$net getName]]
      || [dict get $net_before [$net getName]] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$touched} {
        break
      }
      set touched [dict exists $changed [[$iterm getInst] getName]]
    }
    if {$touched && [llength [net_pins $net]] > 1} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  return $rerouted
}

# Every signal net loses its wires and keeps its guides, as in a fresh route
proc unroute_all {block} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  return $rerouted
}

# Nets that keep their wires lose their guides, or the router would lay a second route over them.
proc clear_kept_guides {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
}

# Cells kept since the state 'before' are locked while the rest is legalized. A cell is kept when it
# is unchanged (keep = state), has its cell of before (master), or existed before (existing).
proc legalize_changed {block before {keep state}} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {($keep eq "state" && [dict get $before $name] eq $state)
        || ($keep eq "master" && [lindex [dict get $before $name] 0] eq [lindex $state 0])
        || $keep eq "existing"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Changed cells are new, resized or moved since 'before'; their nets, nets whose pins changed, and the
# nets of every cell within 'margin' um of a changed one lose their wires and are routed again, with
# 'global_route -start_incremental' called before the change. The
# router stops with DRT-1231 on a pin of an untouched net whose access a changed cell now blocks,
# hence the neighbours.
# With blocks_beside = 0 a macro or partition beside a changed cell does not count as a neighbour:
# on the top, every partition and register file stands within 2 um of some changed cell, and the
# rule then routed every net on their pins again (16,255 nets, runs/top-closure.rst).
proc reroute_changed {block before net_before margin {stem 7_clock} {blocks_beside 1}} {
  set changed [dict get [cell_changes $block $before] changed]
  puts "REROUTE cells changed: [dict size $changed]"
  lassign [cells_beside $block $changed $margin $blocks_beside] changed neighbours
  puts "REROUTE cells beside them: $neighbours"
  puts "REROUTE nets: [unroute_touched $block $net_before $changed]"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_[string map {7_ ""} $stem].rpt
  clear_kept_guides $block

  set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -drc_report_iter_step 5 -verbose 1]
  # DRT-1231 names a pin left without an access point; its net and every net with a pin within
  # 'margin' of it lose their wires and take fresh guides, and the router runs again, once a pin.
  set retried {}
  while {[catch {detailed_route {*}$route_args} message]} {
    if {![regexp {DRT-1231} $message]} {
      error $message
    }
    # The error carries only its number; the pin stands in the step's log.
    set pin_name ""
    set logs [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} \
      [glob -nocomplain [file join $::env(LOG_DIR) *.log]]]
    set log [lindex $logs end]
    if {$log ne ""} {
      set stream [open $log]
      foreach line [split [read $stream] \n] {
        regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
      }
      close $stream
    }
    if {$pin_name eq "" || $pin_name in $retried || [llength $retried] >= 5} {
      error "Detailed routing stopped again ($message, pin '$pin_name')"
    }
    lappend retried $pin_name
    puts "REROUTE DRT-1231 on $pin_name: its net and the nets beside it are routed again"
    reroute_around_pin $block $pin_name [ord::microns_to_dbu $margin]
  }
  set violations [drt::detailed_route_num_drvs]
  if {$violations != 0} {
    utl::error FLW 975 "Detailed routing left $violations violations ($::env(REPORTS_DIR)/${stem}_drc.rpt)"
  }
  if {![design_is_routed -verbose]} {
    utl::error FLW 976 "Detailed routing left unrouted nets"
  }
}

# Wires of the net on a pin (INSTANCE/MTERM, as the router names it) and of every net with a pin
# within 'margin' (dbu) of it are taken out, and those nets get fresh guides.
proc reroute_around_pin {block pin_name margin} {
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} [string range $pin_name 0 [expr {$slash - 1}]]]]
  }
  if {$inst eq "NULL"} {
    error "DRT-1231 names $pin_name, whose instance is not in the block"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  set box [$iterm getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  global_route -start_incremental
  set nets {}
  foreach other [$block getInsts] {
    set ibox [$other getBBox]
    if {[$ibox xMax] < $x0 || [$ibox xMin] > $x1 || [$ibox yMax] < $y0 || [$ibox yMin] > $y1} {
      continue
    }
    foreach term [$other getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set tbox [$term getBBox]
      if {[$tbox xMax] >= $x0 && [$tbox xMin] <= $x1 && [$tbox yMax] >= $y0 && [$tbox yMin] <= $y1} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "REROUTE nets around $pin_name: [dict size $nets]"
  global_route -end_incremental
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
}
