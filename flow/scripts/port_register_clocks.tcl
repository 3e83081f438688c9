# PORT REGISTER CLOCKS AGAINST THE MEAN OF ALL REGISTERS
# Sign-off holds every register on a port path within 5% of the period (at least 30 ps) of its
# clock's mean arrival, and takes that mean over all the clock's registers at each corner, each
# register at the midpoint of its early and late latency: the measure that the constraints' port
# budgets count from (::clock_arrival::measure, which the SDC loads). The step above that reads the
# port registers' own mean found cmd_ready_q 25.6 ps before it on the routed top of commit 2f7a9f0,
# while sign-off put it 50.3 ps before the mean of all registers, against 47.2 ps.
#
# Each port register further than the limit less margin (ps) from the mean at a loaded corner walks
# its clock path up from its clock pin, and each buffer on it tries its next slower twin if the
# register is early, or its next faster one if late. A swap stays only where it lowers the largest
# excess of any port register over its limit, since an early and a late register can share a trunk
# (cmd_ready_q and the pixel link 1 reset leaf do), and the worst setup slack (down to setup_floor)
# and hold slack (down to hold_floor) hold their ground. Up to three passes. Only threshold voltage
# changes, so no cell moves and no wire changes.

# {register {corner offset_ps}} for the registers given (a dictionary of name and clock pin), and
# the limit in ps for each clock, as a list of the two dictionaries
proc port_register_offsets {registers} {
  set by_pin {}
  dict for {name pin} $registers {
    dict set by_pin [get_full_name $pin] $name
  }
  set offsets {}
  set limits {}
  foreach clock [all_clocks] {
    # A virtual clock reaches no register, and measure refuses it.
    if {[catch {::clock_arrival::measure $clock} measured]} {
      continue
    }
    lassign $measured clock_name pins means
    if {![dict size $means]} {
      continue
    }
    dict set limits $clock_name [expr {max(0.05 * [get_property $clock period], 30.0)}]
    dict for {pin corners} $pins {
      set full [get_full_name $pin]
      if {![dict exists $by_pin $full]} {
        continue
      }
      set name [dict get $by_pin $full]
      dict for {corner time} $corners {
        dict set offsets $name $corner [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
        dict set offsets $name clock $clock_name
      }
    }
  }
  return [list $offsets $limits]
}

# The offset (ps) of largest size over the corners of one register's entry
proc port_register_worst {entry} {
  set worst 0.0
  dict for {corner offset} $entry {
    if {$corner ne "clock" && abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# Port registers further than their limit less margin from the mean, as a dictionary of name and
# worst offset
proc port_register_misses {offsets limits margin} {
  set misses {}
  dict for {name entry} $offsets {
    set worst [port_register_worst $entry]
    if {abs($worst) > [dict get $limits [dict get $entry clock]] - $margin} {
      dict set misses $name $worst
    }
  }
  return $misses
}

proc port_register_report {offsets limits margin label} {
  set misses [port_register_misses $offsets $limits $margin]
  puts [format "PORT REGISTER CLOCKS %s: %d port registers, %d further than the limit less %.1f ps from the mean" \
    $label [dict size $offsets] [dict size $misses] $margin]
  dict for {name worst} $misses {
    set entry [dict get $offsets $name]
    puts [format "  %s %s" $name [join [lmap corner [lsort [dict keys $entry]] {
      if {$corner eq "clock"} continue
      format "%s %+.1f ps" $corner [dict get $entry $corner]
    }] ", "]]
  }
  return $misses
}

# The largest excess (ps) of any port register's worst offset over its clock's limit
proc port_register_excess {offsets limits} {
  set excess -1e9
  dict for {name entry} $offsets {
    set excess [expr {max($excess, abs([port_register_worst $entry]) - [dict get $limits [dict get $entry clock]])}]
  }
  return $excess
}

proc balance_port_register_clocks {margin excluded setup_floor hold_floor reload} {
  set flavours {R L SL}
  set registers [port_registers $excluded]
  lassign [port_register_offsets $registers] offsets limits
  set misses [port_register_report $offsets $limits $margin before]
  set hold_start [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set changed {}
  for {set pass 1} {$pass <= 3 && [dict size $misses]} {incr pass} {
    set accepted 0
    set ranked [lsort -real -decreasing -index 0 [lmap {name worst} $misses {list [expr {abs($worst)}] $name}]]
    foreach name [lmap entry $ranked {lindex $entry 1}] {
      set pin [dict get $registers $name]
      set net [[sta::sta_to_db_pin $pin] getNet]
      set depth 0
      while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" && $depth < 8} {
        incr depth
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF.*)_ASAP7_75t_(R|L|SL)$} $master -> stem flavour]} {
          break
        }
        set worst [port_register_worst [dict get $offsets $name]]
        if {abs($worst) <= [dict get $limits [dict get $offsets $name clock]] - $margin} {
          break
        }
        set step [expr {$worst > 0 ? 1 : -1}]
        set level [expr {[lsearch -exact $flavours $flavour] + $step}]
        set inst_name [$inst getName]
        if {$level >= 0 && $level < [llength $flavours]
            && (![dict exists $changed $inst_name] || [dict get $changed $inst_name] == $step)} {
          set excess [port_register_excess $offsets $limits]
          set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
          set twin ${stem}_ASAP7_75t_[lindex $flavours $level]
          replace_cell $inst_name [lindex [get_lib_cells */$twin] 0]
          lassign [port_register_offsets $registers] trial_offsets trial_limits
          set trial_excess [port_register_excess $trial_offsets $trial_limits]
          set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
          set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
          set trial_worst [port_register_worst [dict get $trial_offsets $name]]
          # A swap stays where it lowers the largest excess of any port register over its limit, and
          # setup (down to its floor) and hold (down to its floor, less 0.5 ps over the whole step)
          # hold their ground.
          if {$trial_excess < $excess - 0.05 && $setup_after >= min($setup_before, $setup_floor)
              && $hold_after >= min($hold_start, $hold_floor) - 0.5} {
            dict set changed $inst_name $step
            set offsets $trial_offsets
            incr accepted
            puts [format "PORT REGISTER CLOCKS %s takes %s for %s: worst %+.1f to %+.1f ps, largest excess %+.1f to %+.1f ps, setup %.1f, hold %.1f ps" \
              $inst_name $twin $name $worst $trial_worst $excess $trial_excess $setup_after $hold_after]
          } else {
            replace_cell $inst_name [lindex [get_lib_cells */$master] 0]
            puts [format "PORT REGISTER CLOCKS %s kept as %s for %s (with %s: worst %+.1f ps, largest excess %+.1f against %+.1f ps, setup %.1f, hold %.1f ps)" \
              $inst_name $master $name $twin $trial_worst $trial_excess $excess $setup_after $hold_after]
          }
        }
        set net [[$inst findITerm A] getNet]
      }
    }
    set misses [port_register_misses $offsets $limits $margin]
    if {!$accepted} {
      break
    }
  }
  if {[dict size $changed]} {
    {*}$reload
  }
  lassign [port_register_offsets $registers] offsets limits
  port_register_report $offsets $limits $margin after
  puts [format "PORT REGISTER CLOCKS largest excess over the limit: %+.1f ps" [port_register_excess $offsets $limits]]
  return [dict size $changed]
}
