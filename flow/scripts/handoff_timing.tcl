source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_SOURCE)
set design $::env(DESIGN_NAME)
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 961 "A timing view is written with one corner loaded, not $corner"
}

# CONSTRAINTS
# The level's flow constraints without set_driving_cell. write_timing_model would count the driving
# cell into every arc from a port, and the integrating level's own drivers then count again.
set source_sdc [open $::env(FBD_ROOT)/constraints/$design.sdc]
set model_sdc_file $work/${design}_model.sdc
set model_sdc [open $model_sdc_file w]
set dropped 0
foreach line [split [read $source_sdc] "\n"] {
  if {[string match set_driving_cell* [string trimleft $line]]} {
    incr dropped
    continue
  }
  puts $model_sdc $line
}
close $source_sdc
close $model_sdc
if {!$dropped} {
  utl::error FLW 962 "No set_driving_cell found in constraints/$design.sdc"
}
set ::clock_tree_built 1
read_sdc $model_sdc_file
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $views/${design}_$corner.spef

# TIMING MODEL
# The view is written under a temporary name and renamed at the end, so that a session that stops
# midway leaves the last complete view in place.
set lib_file $views/${design}_$corner.lib.partial
write_timing_model -library_name ${design}_$corner $lib_file

# write_timing_model gives the cell the area of its standard cells, without the semicolon that
# Liberty syntax requires, and lists the supply ports as plain inputs. The view takes the
# outline's area, as the LEF does, and makes the supplies pg_pin groups at the corner's voltage.
set stream [open $lib_file]
set text [read $stream]
close $stream
set block [ord::get_db_block]
set die [$block getDieArea]
set outline_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
if {![regsub {\n(\s*)area : [0-9.]+ *\n} $text [format "\n\\1area : %.3f;\n" $outline_area] text]} {
  utl::error FLW 964 "No cell area in $lib_file"
}
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  utl::error FLW 965 "No nominal voltage in $lib_file"
}
set voltage_maps ""
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set supply [$bterm getName]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  append voltage_maps [format "  voltage_map (%s, %s);\n" $supply [expr {$type eq "POWER" ? $voltage : 0.0}]]
  set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set group "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $pg_type;\n    }"
  if {![regsub $pattern $text $group text]} {
    utl::error FLW 966 "No supply port $supply in $lib_file"
  }
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$voltage_maps" text
set stream [open $lib_file w]
puts -nonewline $stream $text
close $stream
# Each timed input pin gets the library's slew limit (flow/scripts/view_pin_limits.tcl).
source [file join [file dirname [info script]] view_pin_limits.tcl]
limit_view_pin_slew $lib_file

# CLOCK ARRIVALS
# Late arrival of the rising edge at every register clock pin without the on-chip variation
# derates, which is how the view's clock tree path arcs count it. Flops, macro clock pins and
# partition clock pins are kept apart, because the SRAMs are clocked early on purpose and a
# partition adds its own tree behind its pin.
unset_timing_derate
set report [open $work/clocks_$corner.rpt w]
puts $report "# $design, corner $corner, $::env(HANDOFF_SOURCE)"
puts $report "clock\tgroup\tpins\tearliest_ps\tmean_ps\tlatest_ps"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set groups {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    if {[$master isBlock]} {
      set group [expr {[string match fake* [$master getName]] ? "sram" : "partition"}]
    } else {
      set group flop
    }
    dict lappend groups $group [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  foreach group {flop sram partition} {
    if {![dict exists $groups $group]} {
      continue
    }
    set arrivals [lmap entry [dict get $groups $group] {lindex $entry 1}]
    puts $report [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $clock_name $group [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [tcl::mathfunc::max {*}$arrivals]]
  }
  if {[dict exists $groups partition]} {
    foreach entry [lsort -index 0 [dict get $groups partition]] {
      lassign $entry name arrival
      puts $report [format "%s\tpin %s\t1\t%.1f\t%.1f\t%.1f" $clock_name $name $arrival $arrival $arrival]
    }
  }
}
close $report

# CLOCK TREE PATH ARCS
# At the top, write_timing_model took the latest partition clock pin as the maximum and a derated
# flop arrival as the minimum, so the maximum came out below the minimum. Each clock port's arcs are
# written again from the arrivals above, over every flop and SRAM clock pin and, behind each
# partition pin, the partition's own arcs from its view of the same corner.
proc tree_arc_positions {text pin type} {
  set start [string first "pin(\"$pin\") \{" $text]
  if {$start < 0} {
    return {}
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set arc [string first "timing_type : $type;" $text $start]
  if {$arc < 0 || $arc > $end} {
    return {}
  }
  set positions {}
  set from $arc
  foreach table {cell_rise cell_fall} {
    set table_start [string first "$table\(scalar\)" $text $from]
    if {$table_start < 0 || $table_start > $end} {
      return {}
    }
    set value_start [expr {[string first "values(\"" $text $table_start] + 8}]
    set value_end [expr {[string first "\"" $text $value_start] - 1}]
    lappend positions $value_start $value_end
    set from $value_end
  }
  return $positions
}
proc tree_arcs {text pin} {
  set arcs {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set positions [tree_arc_positions $text $pin $type]
    if {![llength $positions]} {
      utl::error FLW 967 "No $type arc on pin $pin"
    }
    lassign $positions rise_start rise_end fall_start fall_end
    dict set arcs $type rise [string range $text $rise_start $rise_end]
    dict set arcs $type fall [string range $text $fall_start $fall_end]
  }
  return $arcs
}
set partition_arcs {}
set stream [open $lib_file]
set text [read $stream]
close $stream
foreach clock [all_clocks] {
  set sinks {min_clock_tree_path {rise {} fall {}} max_clock_tree_path {rise {} fall {}}}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    set inner {min_clock_tree_path {rise 0 fall 0} max_clock_tree_path {rise 0 fall 0}}
    if {[$master isBlock] && ![string match fake* [$master getName]]} {
      set partition [$master getName]
      if {![dict exists $partition_arcs $partition]} {
        set view $::env(FBD_VIEWS)/$partition/${partition}_$corner.lib
        if {![file readable $view]} {
          utl::error FLW 968 "No view $view for the clock tree behind [get_full_name $pin]"
        }
        set view_stream [open $view]
        dict set partition_arcs $partition [tree_arcs [read $view_stream] [get_property $pin lib_pin_name]]
        close $view_stream
      }
      set inner [dict get $partition_arcs $partition]
    }
    foreach {type side} {min_clock_tree_path min max_clock_tree_path max} {
      foreach edge {rise fall} {
        dict with sinks $type {
          lappend $edge [expr {[get_property $pin arrival_${side}_$edge] - [sta::time_sta_ui [$clock time $edge]]
            + [dict get $inner $type $edge]}]
        }
      }
    }
  }
  foreach port [get_property $clock sources] {
    set name [get_full_name $port]
    foreach {type pick} {min_clock_tree_path min max_clock_tree_path max} {
      set positions [tree_arc_positions $text $name $type]
      if {![llength $positions]} {
        utl::error FLW 969 "No $type arc on clock port $name in $lib_file"
      }
      lassign $positions rise_start rise_end fall_start fall_end
      set rise [format %.5f [tcl::mathfunc::$pick {*}[dict get $sinks $type rise]]]
      set fall [format %.5f [tcl::mathfunc::$pick {*}[dict get $sinks $type fall]]]
      set text [string replace $text $fall_start $fall_end $fall]
      set text [string replace $text $rise_start $rise_end $rise]
      puts "HANDOFF $name $type: rise $rise ps, fall $fall ps"
    }
  }
}
set stream [open $lib_file w]
puts -nonewline $stream $text
close $stream
file rename -force $lib_file [file rootname $lib_file]
