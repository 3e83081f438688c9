# SCAN ORDER BY CLOCK LEAF
# Sourced by the tree stage (post_cts.tcl) once the clock tree is built, where FBD_SCAN_LEAF_ORDER is
# set (the slice): every scan chain is stitched again through the leaves of one clock branch before
# the next, before the tree stage's timing repair adds hold buffers to the scan links.
set block [ord::get_db_block]

proc is_scan_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Buffers of the clock tree and the SRAM clocks stay out of this.
proc is_data_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match BUF* [[$inst getMaster] getName]] && ![string match clk* $name]
    && ![string match delay* $name] && ![string match sram_clock* $name]}]
}

# Whether a net reaches a scan output through data buffers
proc reaches_scan_out {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_data_buffer $inst] && [reaches_scan_out [[$inst findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Register whose QN reaches this SI through data buffers, or "" for a port
proc scan_source {si} {
  set net [$si getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_scan_register $inst]} {
      return $inst
    }
    if {![is_data_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc clock_leaf {inst} {
  return [[$inst findITerm CLK] getNet]
}

# Net that drives the leaf's buffer
proc clock_branch {inst} {
  set leaf [clock_leaf $inst]
  set driver [net_driver $leaf]
  if {$driver eq ""} {
    return [$leaf getName]
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return [$leaf getName]
  }
  return [[$input getNet] getName]
}

# CHAINS AS STITCHED
# Each chain keeps its registers, its scan_in and its scan_out, and is stitched again by clock leaf of
# the built tree. Stitched by location alone, most scan links joined registers of different clock
# gates, and their skew needed a hold buffer on nearly every one (3,148 of the slice's 3,583 hold
# buffers after the tree). The chain runs through the leaves of one branch before the next, so that
# most links between leaves join leaves of one branch buffer, and the scan wire grows by half
# rather than two and a half times.
set next [dict create]
set heads {}
foreach inst [$block getInsts] {
  if {![is_scan_register $inst]} {
    continue
  }
  set source [scan_source [$inst findITerm SI]]
  if {$source eq ""} {
    lappend heads $inst
  } else {
    dict set next [$source getName] $inst
  }
}

set links_before 0
set links_after 0
set length_before 0
set length_after 0
foreach head $heads {
  set chain [list $head]
  while {[dict exists $next [[lindex $chain end] getName]]} {
    lappend chain [dict get $next [[lindex $chain end] getName]]
  }
  set first_net [[$head findITerm SI] getNet]
  set tail [lindex $chain end]

  # Load on the last register's QN net that leads to scan_out
  set tail_net [[$tail findITerm QN] getNet]
  set tail_load ""
  foreach bterm [$tail_net getBTerms] {
    set tail_load $bterm
  }
  foreach iterm [$tail_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_data_buffer $inst] && [reaches_scan_out [[$inst findITerm Y] getNet]]} {
      set tail_load $iterm
    }
  }

  # Branches in the order the old chain reached them. Within a branch, each leaf in turn from the one
  # nearest the last register, and its registers nearest first.
  set branches [dict create]
  set index 0
  foreach inst $chain {
    dict lappend branches [clock_branch $inst] [list $index $inst]
    incr index
  }
  set branch_order {}
  dict for {branch members} $branches {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
    lappend branch_order [list $mean $branch]
  }
  set order {}
  set here [place_of $head]
  foreach entry [lsort -real -index 0 $branch_order] {
    set leaves [dict create]
    foreach member [dict get $branches [lindex $entry 1]] {
      set inst [lindex $member 1]
      dict lappend leaves [[clock_leaf $inst] getName] $inst
    }
    set runs [dict values $leaves]
    while {[llength $runs]} {
      set nearest_run 0
      set nearest 1e18
      for {set run 0} {$run < [llength $runs]} {incr run} {
        foreach inst [lindex $runs $run] {
          if {[distance [place_of $inst] $here] < $nearest} {
            set nearest [distance [place_of $inst] $here]
            set nearest_run $run
          }
        }
      }
      set members [lindex $runs $nearest_run]
      set runs [lreplace $runs $nearest_run $nearest_run]
      while {[llength $members]} {
        set best 0
        for {set i 1} {$i < [llength $members]} {incr i} {
          if {[distance [place_of [lindex $members $i]] $here] < [distance [place_of [lindex $members $best]] $here]} {
            set best $i
          }
        }
        set inst [lindex $members $best]
        lappend order $inst
        set here [place_of $inst]
        set members [lreplace $members $best $best]
      }
    }
  }

  # A chain must not end on a synchronizer's first stage, as in the first stitch.
  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    if {![string match *meta* [[lindex $order $last] getName]]} {
      break
    }
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # Stitch again
  set previous ""
  foreach inst $chain {
    if {$previous ne "" && [clock_leaf $previous] ne [clock_leaf $inst]} {
      incr links_before
    }
    if {$previous ne ""} {
      set length_before [expr {$length_before + [distance [place_of $previous] [place_of $inst]]}]
    }
    set previous $inst
  }
  set previous_net $first_net
  set previous ""
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous ne "" && [clock_leaf $previous] ne [clock_leaf $inst]} {
      incr links_after
    }
    if {$previous ne ""} {
      set length_after [expr {$length_after + [distance [place_of $previous] [place_of $inst]]}]
    }
    set previous $inst
  }
  if {$tail_load ne "" && [lindex $order end] ne $tail} {
    $tail_load disconnect
    $tail_load connect $previous_net
  }
  if {$tail_load eq ""} {
    utl::warn FLW 924 "Scan chain from [$head getName]: no path from its last register to a scan output."
  }
  utl::info FLW 923 "Scan chain from [$head getName]: [llength $order] registers on [dict size $branches] clock branches."
}

# IDLE BUFFERS
# A buffer that drove only scan inputs is left without a load.
set removed 1
set buffers_removed 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_data_buffer $inst] || [string match input* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    if {[llength [$output getBTerms]] || [llength [$output getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr buffers_removed
    set removed 1
  }
}
utl::info FLW 925 [format "Scan links between clock leaves: %d before, %d after; scan wire %.0f um before, %.0f um after; %d idle buffers removed." \
  $links_before $links_after [ord::dbu_to_microns $length_before] [ord::dbu_to_microns $length_after] $buffers_removed]
