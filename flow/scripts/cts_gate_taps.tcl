# CLOCK GATE TAPS
# Sourced by the tree stage (post_cts.tcl) where FBD_GATE_TAP_REGISTERS is set (the top). The tree
# builder balances a clock gate's clock pin as if it were a register and does not count the gated
# tree below it, so the top's large gates came out up to 110 ps apart at their pins with about
# 150 ps below each, and their registers up to 65 ps off the mean arrival of all registers, from
# which the port budgets count (runs/partitions-rebuild.rst). Each gate with at least
# FBD_GATE_TAP_REGISTERS registers below it whose registers' mean is more than
# FBD_GATE_TAP_TOLERANCE (ps) off the mean of its clock's registers goes onto a net of its own
# clock's ungated tree through a buffer beside its clock pin, so that its pin sees a sharp edge
# however far the tap is. Of the nearest taps early enough, the one that brings the registers'
# mean nearest the clock's mean is kept, each timed on placement parasitics, and delay buffers
# beside the pin make up what is still early. Arrivals are at the slow corner, in ps.
set gate_tap_registers $::env(FBD_GATE_TAP_REGISTERS)
set gate_tap_tolerance [expr {[info exists ::env(FBD_GATE_TAP_TOLERANCE)] ? $::env(FBD_GATE_TAP_TOLERANCE) : 20.0}]
set gate_block [ord::get_db_block]
set gate_microns [$gate_block getDbUnitsPerMicron]
set gate_pin_buffer BUFx6f_ASAP7_75t_L
set gate_delay_buffer BUFx2_ASAP7_75t_L
estimate_parasitics -placement

# Registers below a clock net, through the tree's buffers and inverters (clock gates below stop it)
proc gate_registers {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc gate_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc gate_mean {pins} {
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / double([llength $pins])}]
}

# Nets of a clock's tree from its port that no clock gate drives, with their driver's arrival and place
proc gate_taps {root} {
  set taps {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
      set box [$driver getBBox]
      lappend taps [list $net [get_property $pin arrival_max_rise] [$box xCenter] [$box yCenter]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
          || [string match *sram_clock_* [$inst getName]] || [string match gate_tap_* [$inst getName]]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $taps
}

# Each clock's registers, their mean arrival and the gates to move
set gate_entries {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    continue
  }
  set port [$gate_block findBTerm [get_full_name [lindex $sources 0]]]
  if {$port eq "NULL"} {
    continue
  }
  set root [$port getNet]
  set all {}
  foreach pin [get_pins -hierarchical */CLK] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    if {$clock_name in [lmap c [get_property $pin clocks] {get_name $c}]} {
      lappend all $pin
    }
  }
  if {![llength $all]} {
    continue
  }
  set clock_mean [gate_mean $all]
  foreach inst [$gate_block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [get_pins [$inst getName]/CLK]
    if {$clock_name ni [lmap c [get_property $clock_pin clocks] {get_name $c}]} {
      continue
    }
    set registers [gate_registers [[$inst findITerm GCLK] getNet]]
    if {[llength $registers] < $gate_tap_registers} {
      continue
    }
    lappend gate_entries [list $inst $registers $root $clock_mean]
  }
}

set gate_moves 0
foreach entry $gate_entries {
  lassign $entry inst registers root clock_mean
  set name [$inst getName]
  set clock_pin [get_pins $name/CLK]
  set iterm [$inst findITerm CLK]
  set before [gate_mean $registers]
  if {abs($before - $clock_mean) <= $gate_tap_tolerance} {
    puts [format "GATE TAP %s: %d registers at %.1f ps, mean %.1f ps, kept" $name [llength $registers] $before $clock_mean]
    continue
  }
  set latency [expr {$before - [get_property $clock_pin arrival_max_rise]}]
  set target [expr {$clock_mean - $latency}]
  set box [$iterm getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]

  # Taps whose own arrival, with the pin buffer's 15 ps, is not late for the target, nearest first
  set nearest {}
  foreach tap [gate_taps $root] {
    lassign $tap net arrival x y
    if {$arrival + 15.0 > $target + 5.0 || $arrival < $target - 150.0 || $net eq [$iterm getNet]} {
      continue
    }
    lappend nearest [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
  }
  set nearest [lrange [lsort -integer -index 0 $nearest] 0 9]
  if {![llength $nearest]} {
    puts [format "GATE TAP %s: no tap for %.1f ps, kept at %.1f ps" $name $target $before]
    continue
  }
  set old_net [$iterm getNet]
  $iterm disconnect
  estimate_parasitics -placement
  $iterm connect [lindex $nearest 0 1]
  estimate_parasitics -placement
  insert_buffer -buffer_cell $gate_pin_buffer -load_pins $clock_pin \
    -buffer_name gate_tap_buffer_$gate_moves -net_name gate_tap_$gate_moves \
    -location [list [expr {double($pin_x) / $gate_microns}] [expr {double($pin_y) / $gate_microns + 0.27}]]
  set buffer_input [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
  set best {}
  foreach tap $nearest {
    set net [lindex $tap 1]
    $buffer_input disconnect
    estimate_parasitics -placement
    $buffer_input connect $net
    estimate_parasitics -placement
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
      set best [list $arrival $net]
    }
  }
  lassign $best arrival net
  $buffer_input disconnect
  estimate_parasitics -placement
  $buffer_input connect $net
  estimate_parasitics -placement
  set delays 0
  while {[get_property $clock_pin arrival_max_rise] < $target - 8.0 && $delays < 8} {
    set load [get_pins [[$buffer_input getInst] getName]/A]
    insert_buffer -buffer_cell $gate_delay_buffer -load_pins $load \
      -buffer_name gate_tap_delay_${gate_moves}_$delays -net_name gate_tap_delay_net_${gate_moves}_$delays \
      -location [list [expr {double($pin_x) / $gate_microns}] [expr {double($pin_y) / $gate_microns + 0.54}]]
    set buffer_input [[[[$buffer_input getNet] getFirstOutput] getInst] findITerm A]
    estimate_parasitics -placement
    incr delays
  }
  # A tree buffer left without a load goes, and so on up the tree.
  set removed 0
  while {$old_net ne "NULL" && [gate_loads $old_net] == 0 && [llength [$old_net getBTerms]] == 0} {
    set driver [$old_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set driver_inst [$driver getInst]
    set upstream [[$driver_inst findITerm A] getNet]
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $old_net
    set old_net $upstream
    incr removed
  }
  if {$removed} {
    estimate_parasitics -placement
  }
  puts [format "GATE TAP %s: %d registers from %.1f to %.1f ps (clock mean %.1f), tap %s, %d delay buffers, %d tree buffers left without a load removed" \
    $name [llength $registers] $before [gate_mean $registers] $clock_mean [$net getName] $delays $removed]
  incr gate_moves
}
puts "GATE TAP: $gate_moves gates moved"
