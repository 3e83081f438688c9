# SLVT ON NEAR-CRITICAL PATHS
# An SLVT twin has the same footprint and pins, so a swap moves nothing and needs no new routing,
# and repair then buffers and sizes less on partitions that have no area to spare. The resizer
# refuses parasitics from before a swap (EST-0104), so the caller names the command that makes them
# again. With a hold floor (ps), a cell on a path whose hold slack is under it keeps its flavour, and
# so do the hold buffers themselves: an SLVT twin is faster at the fast corner too.
proc swap_critical_to_slvt {slack_ps share_limit parasitics {hold_floor_ps {}}} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set budget [expr {int($share_limit * $cells) - $slvt}]

  set paths [find_timing_paths -path_delay max -slack_max $slack_ps \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set swapped 0
  set held 0
  set swaps {}
  set candidates {}
  set seen {}
  foreach path $paths {
    foreach pin [[$path path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || [dict exists $seen [get_full_name $inst]]} {
        continue
      }
      set name [get_full_name $inst]
      dict set seen $name 1
      set cell [get_property $inst ref_name]
      if {![regexp {^(.*)_ASAP7_75t_[RL]$} $cell -> stem]} {
        continue
      }
      if {[string match DFF* $stem] || [string match SDF* $stem] || [string match ICG* $stem]
          || [string match DHL* $stem] || [string match DLL* $stem]} {
        continue
      }
      if {[is_clock_instance $inst]} {
        continue
      }
      set twin [lindex [get_lib_cells -quiet */${stem}_ASAP7_75t_SL] 0]
      if {$twin eq ""} {
        continue
      }
      lappend candidates [list $inst $name $twin]
    }
  }
  # Hold is read for every candidate once the paths are done with and before the first swap, since
  # a swap drops the parasitics of the nets around it until they are made again.
  foreach candidate $candidates {
    lassign $candidate inst name twin
    if {$hold_floor_ps ne "" && ([string match hold* [lindex [split $name /] end]]
        || [hold_slack_ps $inst] < $hold_floor_ps)} {
      incr held
      continue
    }
    lappend swaps [list $inst $twin]
  }
  foreach swap $swaps {
    if {$swapped >= $budget} {
      puts "SLVT swap stopped at the share limit of [expr {100.0 * $share_limit}]%"
      break
    }
    replace_cell {*}$swap
    incr swapped
  }
  uplevel #0 $parasitics
  puts [format "SLVT swap: %d cells on paths within %.1f ps, share now %.1f%% of %d cells" \
    $swapped $slack_ps [expr {100.0 * ($slvt + $swapped) / max($cells, 1)}] $cells]
  if {$hold_floor_ps ne ""} {
    puts [format "SLVT swap: %d cells kept for hold (hold buffers, or hold slack under %.1f ps)" $held $hold_floor_ps]
  }
}

# The worst hold slack through any pin of an instance, in the user's time unit (ps)
proc hold_slack_ps {inst} {
  set worst 1e6
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# The database keeps brackets in hierarchical names escaped, so a plain lookup misses every cell under
# a generate block and took it for a clock instance. The escaped name is tried too, unless a step
# sets ::slvt_escaped_lookup to 0: the routed SLVT step does where it runs without a hold floor (the
# revision's slice), so that the revision's signed-off database is made again as it was.
set ::slvt_escaped_lookup [expr {[info exists ::slvt_escaped_lookup] ? $::slvt_escaped_lookup : 1}]
proc is_clock_instance {inst} {
  set name [get_full_name $inst]
  set db_inst [[ord::get_db_block] findInst $name]
  if {$db_inst eq "NULL" && $::slvt_escaped_lookup} {
    set db_inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$db_inst eq "NULL"} {
    return 1
  }
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# SLVT ON SLEW VIOLATIONS
# The driver of each net whose slew is over the limit takes its SLVT twin, which drives the same wire
# with a sharper edge, again in place. A driver on a path within the hold floor (ps) of a hold miss
# keeps its flavour.
# With hold_check given, a driver is swapped only where that command, given the instance, returns 1.
proc swap_slew_drivers_to_slvt {hold_floor_ps parasitics {hold_check ""}} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set drivers {}
  set pins 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    # The report gives plain names, and brackets in a pattern would be a character class.
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      continue
    }
    incr pins
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $driver] == 1} {
      set inst [get_cells -of_objects $driver]
      dict set drivers [get_full_name $inst] $inst
    }
  }
  set swapped 0
  set held 0
  set swaps {}
  dict for {name inst} $drivers {
    if {![regexp {^(.*)_ASAP7_75t_[RL]$} [get_property $inst ref_name] -> stem]
        || [is_clock_instance $inst]} {
      continue
    }
    set twin [lindex [get_lib_cells -quiet */${stem}_ASAP7_75t_SL] 0]
    if {$twin eq ""} {
      continue
    }
    if {[hold_slack_ps $inst] < $hold_floor_ps || ($hold_check ne "" && ![{*}$hold_check $inst])} {
      incr held
      continue
    }
    lappend swaps [list $inst $twin]
  }
  foreach swap $swaps {
    replace_cell {*}$swap
    incr swapped
  }
  uplevel #0 $parasitics
  puts [format "SLVT slew: %d pins over the limit, %d drivers swapped, %d kept for hold" $pins $swapped $held]
}
