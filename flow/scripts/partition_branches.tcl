# PARTITION CLOCK BRANCHES
# Shared by the tree stage (cts_partition_clock.tcl, post_cts.tcl) and the routed top's timing step
# (routed_slvt.tcl). A partition's registers are clocked at its clock pin's arrival plus its own
# insertion, the mean of the shortest and the longest clock path in its view.

proc view_insertion {master files suffix} {
  foreach file $files {
    if {[file tail $file] ne "${master}_${suffix}.lib"} {
      continue
    }
    set text [read [set channel [open $file]]]
    close $channel
    set paths {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(.(\[0-9.\]+)"
      if {![regexp $pattern $text - value]} {
        error "$file: no $type"
      }
      lappend paths $value
    }
    return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
  }
  error "no $suffix view for $master"
}

# Every partition of the block with its clock pin (STA) and its insertion at the slow and fast corners
proc partition_clocks {} {
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fake* [$master getName]]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
        lappend partitions [list $inst $pin [view_insertion [$master getName] $::env(SLOW_LIB_FILES) slow] \
          [view_insertion [$master getName] $::env(FAST_LIB_FILES) fast]]
      }
    }
  }
  return $partitions
}

# A branch's own buffers, from the partition's pin back to the first net that also feeds another load
proc branch_buffers {inst pin} {
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  set buffers {}
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads != 1 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $buffers
}

# Registers' clock arrival of each partition at the slow (late) and fast (early) corner, in ps
proc partition_register_arrivals {partitions} {
  set arrivals {}
  foreach partition $partitions {
    lassign $partition inst pin slow fast
    lappend arrivals [list [expr {[get_property $pin arrival_max_rise] + $slow}] \
      [expr {[get_property $pin arrival_min_rise] + $fast}]]
  }
  return $arrivals
}

proc arrival_spread {arrivals corner} {
  set values [lmap pair $arrivals {lindex $pair $corner}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Each branch's own buffers take a faster or slower twin of the same footprint (SL, L, R), so no
# cell moves and no wire changes. One buffer at a time moves one flavour, on the branch whose
# registers are latest or earliest at either corner, whichever lowers the larger of the two
# corners' spreads most, until that is at most aim (ps) or no move lowers it. After each change the
# parasitics are brought back by reload, a command: the resizer drops the estimated parasitics of a
# replaced cell's nets, while extracted ones stay.
set ::branch_flavours {R L SL}
proc balance_partition_branches {aim {reload {}} {moves_left 60}} {
  set partitions [partition_clocks]
  if {![llength $partitions]} {
    return
  }
  set branches [lmap partition $partitions {branch_buffers {*}[lrange $partition 0 1]}]
  set arrivals [partition_register_arrivals $partitions]
  set worst [expr {max([arrival_spread $arrivals 0], [arrival_spread $arrivals 1])}]
  puts [format "partition branches: registers spread %.1f ps slow, %.1f ps fast" \
    [arrival_spread $arrivals 0] [arrival_spread $arrivals 1]]
  set swaps 0
  while {$worst > $aim && $moves_left > 0} {
    # Candidates: the latest branch one flavour faster, the earliest one slower, at each corner
    set candidates {}
    foreach corner {0 1} {
      set values [lmap pair $arrivals {lindex $pair $corner}]
      lappend candidates [list [lsearch -exact $values [tcl::mathfunc::max {*}$values]] 1]
      lappend candidates [list [lsearch -exact $values [tcl::mathfunc::min {*}$values]] -1]
    }
    set best {}
    set best_worst $worst
    foreach candidate [lsort -unique $candidates] {
      lassign $candidate branch step
      foreach buffer [lindex $branches $branch] {
        if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$buffer getMaster] getName] -> stem flavour]} {
          continue
        }
        set level [expr {[lsearch -exact $::branch_flavours $flavour] + $step}]
        if {$level < 0 || $level >= [llength $::branch_flavours]} {
          continue
        }
        set twin [lindex [get_lib_cells -quiet */${stem}_ASAP7_75t_[lindex $::branch_flavours $level]] 0]
        if {$twin eq ""} {
          continue
        }
        set original [[$buffer getMaster] getName]
        replace_cell [$buffer getName] $twin
        {*}$reload
        set trial [partition_register_arrivals $partitions]
        set trial_worst [expr {max([arrival_spread $trial 0], [arrival_spread $trial 1])}]
        replace_cell [$buffer getName] [lindex [get_lib_cells */$original] 0]
        {*}$reload
        if {$trial_worst < $best_worst - 0.05} {
          set best [list $buffer $twin]
          set best_worst $trial_worst
        }
        break
      }
    }
    if {![llength $best]} {
      break
    }
    replace_cell [[lindex $best 0] getName] [lindex $best 1]
    {*}$reload
    set arrivals [partition_register_arrivals $partitions]
    set worst $best_worst
    incr swaps
    incr moves_left -1
  }
  foreach partition $partitions arrival $arrivals {
    puts [format "partition branch %s: registers at %.1f ps slow, %.1f ps fast" \
      [[lindex $partition 0] getName] {*}$arrival]
  }
  puts [format "partition branches: %d flavour swaps, registers spread %.1f ps slow, %.1f ps fast" $swaps \
    [arrival_spread $arrivals 0] [arrival_spread $arrivals 1]]
}
