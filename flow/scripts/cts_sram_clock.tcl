# Each SRAM clock pin goes back on an ungated net of the register tree through a buffer of its own, clocked
# ahead of the registers that write the SRAM by a lead within FBD_SRAM_CLOCK_LEAD (ps, slow corner). The
# lead covers most of the SRAM's hold requirement on its 500 pins, so few hold buffers are needed there.
# The buffer sits next to the pin, so the pin sees a sharp edge however far the tap is.
lassign $::env(FBD_SRAM_CLOCK_LEAD) lead_min lead_max
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set pin_buffer BUFx6f_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
set core [$block getCoreArea]
estimate_parasitics -placement

# Nets of the tree that no clock gate drives, with the arrival at their driver
proc ungated_taps {root} {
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
    } else {
      set port [lindex [$net getBTerms] 0]
      set box [$port getBBox]
      lappend taps [list $net 0.0 [$box xCenter] [$box yCenter]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
          || [string match *sram_clock_* [$inst getName]]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $taps
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set used_taps {}
foreach entry $::sram_clock_pins {
  lassign $entry inst iterm root_name

  # A register file has a write and a read clock, so only writers on the pin's own clock count.
  set root_clock ""
  foreach clock [all_clocks] {
    if {$root_name in [lmap source [get_property $clock sources] {get_full_name $source}]} {
      set root_clock [get_name $clock]
    }
  }
  set macro [get_cells [$inst getName]]
  set pin_name [[$iterm getMTerm] getName]
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin lib_pin_name] eq $pin_name} {
      set clock_pin $pin
    }
  }
  set box [$iterm getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]

  # Registers that write the SRAM
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set writers [get_fanin -to $inputs -startpoints_only -only_cells -flat]
  set writer_clocks {}
  foreach pin [get_pins -of_objects $writers -filter "is_register_clock"] {
    if {$root_clock in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend writer_clocks $pin
    }
  }
  if {![llength $writer_clocks]} {
    error "SRAM clock [get_full_name $clock_pin]: no register on $root_clock writes it"
  }
  set writer_arrival [mean [lmap pin $writer_clocks {get_property $pin arrival_max_rise}]]

  # Taps early enough by their own arrival, less the pin buffer's 15 ps, nearest first
  set nearest {}
  foreach tap [ungated_taps [$block findNet $root_name]] {
    lassign $tap net arrival x y
    set ahead [expr {$writer_arrival - $arrival}]
    if {$ahead < $lead_min + 15.0 || $ahead > $lead_max + 100.0} {
      continue
    }
    lappend nearest [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
  }
  set nearest [lrange [lsort -integer -index 0 $nearest] 0 9]
  if {![llength $nearest]} {
    puts [format "SRAM clock %s: no tap is early enough for writers at %.1f ps, left on the root net" [get_full_name $macro] $writer_arrival]
    $iterm connect [$block findNet $root_name]
    continue
  }

  # Pin buffer, 3 um from the pin toward the core
  $iterm connect [lindex $nearest 0 1]
  estimate_parasitics -placement
  set toward [expr {$pin_x < [$core xCenter] ? 3 : -3}]
  insert_buffer -buffer_cell $pin_buffer -load_pins $clock_pin \
    -buffer_name sram_clock_buffer_[llength $used_taps] -net_name sram_clock_[llength $used_taps] \
    -location [list [expr {double($pin_x) / $microns + $toward}] [expr {double($pin_y) / $microns}]]
  set buffer_input [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]

  # Each tap tried on the buffer input. The parasitics are estimated again after every disconnection,
  # or the estimate keeps the pin that left (EST-0104).
  set middle [expr {($lead_min + $lead_max) / 2.0}]
  set best {}
  foreach tap $nearest {
    set net [lindex $tap 1]
    $buffer_input disconnect
    estimate_parasitics -placement
    $buffer_input connect $net
    estimate_parasitics -placement
    set lead [expr {$writer_arrival - [get_property $clock_pin arrival_max_rise]}]
    if {$best eq "" || abs($lead - $middle) < abs([lindex $best 0] - $middle)} {
      set best [list $lead $net]
    }
  }
  lassign $best lead net
  lappend used_taps [$net getName]
  $buffer_input disconnect
  estimate_parasitics -placement
  $buffer_input connect $net
  estimate_parasitics -placement

  # A tap that leads by more than the range gets delay ahead of the pin buffer, next to it. A stage
  # takes about 15 ps, so a lead up to 8 ps over the range is kept rather than overshot.
  set delays 0
  while {[set lead [expr {$writer_arrival - [get_property $clock_pin arrival_max_rise]}]] > $lead_max + 8.0 && $delays < 8} {
    set load [get_pins [[$buffer_input getInst] getName]/A]
    insert_buffer -buffer_cell $delay_buffer -load_pins $load \
      -buffer_name sram_clock_delay_[llength $used_taps]_$delays -net_name sram_clock_delay_net_[llength $used_taps]_$delays \
      -location [list [expr {double($pin_x) / $microns + 2 * $toward}] [expr {double($pin_y) / $microns}]]
    set buffer_input [[[[$buffer_input getNet] getFirstOutput] getInst] findITerm A]
    estimate_parasitics -placement
    incr delays
  }
  # With FBD_SRAM_CLOCK_PIN_CELLS set, the pin buffer becomes whichever of those buffers puts the
  # lead nearest the middle of the range. The pin's load is large, so their delays differ in steps of
  # 2 to 4 ps, finer than a delay stage.
  if {[info exists ::env(FBD_SRAM_CLOCK_PIN_CELLS)]} {
    set pin_instance [get_cells [[[[$iterm getNet] getFirstOutput] getInst] getName]]
    set best {}
    foreach cell $::env(FBD_SRAM_CLOCK_PIN_CELLS) {
      replace_cell $pin_instance $cell
      estimate_parasitics -placement
      set lead [expr {$writer_arrival - [get_property $clock_pin arrival_max_rise]}]
      if {$best eq "" || abs($lead - $middle) < abs([lindex $best 0] - $middle)} {
        set best [list $lead $cell]
      }
    }
    replace_cell $pin_instance [lindex $best 1]
    estimate_parasitics -placement
    set lead [expr {$writer_arrival - [get_property $clock_pin arrival_max_rise]}]
    puts [format "SRAM clock %s: pin buffer %s" [get_full_name $macro] [lindex $best 1]]
  }
  puts [format "SRAM clock %s: tap %s, writers %d at %.1f ps, SRAM at %.1f ps, lead %.1f ps, %d delay buffers" \
    [get_full_name $macro] [$net getName] [llength $writer_clocks] $writer_arrival \
    [get_property $clock_pin arrival_max_rise] $lead $delays]
}
