# ECO PROCEDURES FOR A ROUTED DATABASE
# State before a change, legalization of the changed cells alone, and routing of the changed nets and
# of the nets of the cells beside them, with the router's fresh guides for those nets. Used by the
# top's clock stage (top_clock_leaves.tcl) and closure stage (top_closure.tcl), whose reports take
# the stage's name (stem); the partitions' post-route repair keeps its own copy of
# the same steps, so that its databases stay current. The ECO stage (eco_slice.tcl) takes the state
# procedures from here.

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

# Every cell that is unchanged since the state 'before' is locked while the rest is legalized.
proc legalize_changed {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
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
proc reroute_changed {block before net_before margin {stem 7_clock}} {
  set changed {}
  dict for {name figures} [instance_state $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $figures} {
      dict set changed $name 1
    }
  }
  puts "REROUTE cells changed: [dict size $changed]"
  set margin [ord::microns_to_dbu $margin]
  set boxes {}
  foreach name [dict keys $changed] {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set neighbours 0
  foreach inst [$block getInsts] {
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
  puts "REROUTE cells beside them: $neighbours"

  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set touched [expr {[$net getWire] eq "NULL" || ![dict exists $net_before [$net getName]]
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
  puts "REROUTE nets: $rerouted"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_[string map {7_ ""} $stem].rpt

  # Nets that keep their wires lose their guides, or the router would lay a second route over them.
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -drc_report_iter_step 5 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  if {$violations != 0} {
    utl::error FLW 975 "Detailed routing left $violations violations ($::env(REPORTS_DIR)/${stem}_drc.rpt)"
  }
  if {![design_is_routed -verbose]} {
    utl::error FLW 976 "Detailed routing left unrouted nets"
  }
}
