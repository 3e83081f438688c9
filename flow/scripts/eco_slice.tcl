source [file join [file dirname [info script]] stage_setup.tcl]
source [file join [file dirname [info script]] eco_netlist.tcl]

# SETTINGS
set source_odb [file normalize [setting ECO_SOURCE [file join [file dirname $::env(RESULTS_DIR)] repair 6_final.odb]]]
set new_netlist [file normalize [setting ECO_NETLIST $::env(FBD_ROOT)/build/eco/tree/build/flow/fbd_slice/results/asap7/fbd_slice/base/1_2_yosys.v]]
set neighbour_margin [setting ECO_NEIGHBOUR_MARGIN 2.0]
set reroute [setting ECO_REROUTE changed]
if {$reroute ni {changed all}} {
  utl::error FLW 946 "ECO_REROUTE is $reroute, not changed or all"
}
set python [setting ECO_PYTHON python3]
if {[file normalize [file dirname $source_odb]] eq [file normalize $::env(RESULTS_DIR)]} {
  utl::error FLW 950 "The ECO must write to a flow variant of its own, not beside $source_odb"
}
foreach file [list $source_odb $new_netlist] {
  if {![file exists $file]} {
    utl::error FLW 951 "There is no $file"
  }
}
puts "ECO database: $source_odb"
puts "ECO netlist: $new_netlist"

# NEW NETLIST
# The resynthesized netlist is linked in a session of its own, which names its cells as the flow
# named those of the database.
set new_dump [file join $::env(RESULTS_DIR) 7_eco_new.txt]
set link_script [file join $::env(RESULTS_DIR) 7_eco_link.tcl]
set stream [open $link_script w]
puts $stream "source $::env(SCRIPTS_DIR)/util.tcl"
puts $stream "source $::env(SCRIPTS_DIR)/read_liberty.tcl"
puts $stream "read_lef $::env(TECH_LEF)"
puts $stream "read_lef $::env(SC_LEF)"
foreach lef $::env(ADDITIONAL_LEFS) {
  puts $stream "read_lef $lef"
}
puts $stream "read_verilog $new_netlist"
puts $stream "link_design $::env(DESIGN_NAME)"
puts $stream "source [file join [file dirname [info script]] eco_netlist.tcl]"
puts $stream "eco_write_netlist \[ord::get_db_block\] $new_dump"
close $stream
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 $link_script > [file join $::env(RESULTS_DIR) 7_eco_link.log] 2>@ stderr

# ROUTED DATABASE
read_db $source_odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
if {![design_is_routed]} {
  utl::error FLW 952 "$source_odb is not fully routed"
}

# PARASITICS
# As in the post-route repair, the routed source is extracted in a session of its own, because
# extraction drops the router's patches from the wires in memory.
proc read_corners {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
set spef_before [file join $::env(RESULTS_DIR) 7_eco_before.spef]
set extract_script [file join $::env(RESULTS_DIR) 7_eco_extract.tcl]
set stream [open $extract_script w]
puts $stream "read_db $source_odb"
puts $stream "define_process_corner -ext_model_index 0 X"
puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $stream "write_spef $spef_before"
close $stream
file delete $spef_before
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 $extract_script >@ stdout 2>@ stderr
read_corners $spef_before

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FBD_SDC)
set_propagated_clock [all_clocks]

# The tight paths of the revision: into the dequantization register and into the tile buffers'
# write pins, beside which its cells are placed.
proc worst_slack {pins} {
  set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
proc report_round {stage} {
  puts "ECO $stage"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  set ::slack($stage,dequant) [worst_slack [get_pins u_dequant/deq_residual*/D]]
  set ::slack($stage,tile) [worst_slack [get_pins u_tile.g_buf*/u_macro/*_in*]]
  set ::slack($stage,design) [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts "ECO $stage slack: design $::slack($stage,design) ps, u_dequant $::slack($stage,dequant) ps,\
    tile buffer pins $::slack($stage,tile) ps"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_round before
report_checks -path_delay max -to [get_pins u_dequant/deq_residual*/D] -digits 1

# STATE BEFORE THE ECO
remove_fillers
source [file join [file dirname [info script]] reroute_changed.tcl]
proc physical {inst} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}
set before [instance_state $block]
set net_before [routed_net_pins $block]
set instances 0
foreach inst [$block getInsts] {
  if {![physical $inst]} {
    incr instances
  }
}

# FUNCTIONAL PATCH
# eco_cones.py compares both netlists over random patterns with registers, macros and ports as
# named sources. Where moving the readers of an old net to one new function corrects registers
# and leaves every other endpoint as it was, only that function is added; the registers still
# wrong get their cones copied, reusing every database net that already carries a needed function.
# Gates left without a load are swept. The hash seed is fixed, so that a run repeats exactly.
global_route -start_incremental
set old_dump [file join $::env(RESULTS_DIR) 7_eco_database.txt]
set patch_file [file join $::env(RESULTS_DIR) 7_eco_patch.txt]
eco_write_netlist $block $old_dump
exec env PYTHONHASHSEED=0 $python [file join [file dirname [info script]] eco_cones.py] $old_dump $new_dump $patch_file >@ stdout 2>@ stderr

set new_cells {}
set new_flops {}
set removed_nets {}
set stream [open $patch_file]
set patch [split [string trimright [read $stream] \n] \n]
close $stream
foreach line $patch {
  lassign [split $line \t] edit name pin net
  switch $edit {
    gate {
      lappend new_cells [odb::dbInst_create $block [$db findMaster $pin] $name]
    }
    flop {
      # Scan flop of the same drive, as the flow's scan swap gives
      if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $pin -> drive flavour]} {
        utl::error FLW 953 "New register $name is a $pin, which has no scan twin"
      }
      set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
      lappend new_cells $flop
      lappend new_flops $flop
    }
    net {
      odb::dbNet_create $block $name
    }
    connect {
      [[$block findInst $name] findITerm $pin] connect [$block findNet $net]
    }
    disconnect {
      [[$block findInst $name] findITerm $pin] disconnect
    }
    remove {
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend removed_nets [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
    }
  }
}
foreach name [lsort -unique $removed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# PLACEMENT OF NEW CELLS
# Each new cell goes to the centre of the placed cells that it connects to, in patch order (sources
# first), then once more with every neighbour placed. Nets with many pins (scan enable, clocks)
# would pull it away and are left out.
proc neighbours_centre {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
        continue
      }
      set box [$neighbour getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] 1
  }
}
for {set round 0} {$round < 12} {incr round} {
  set order [expr {$round % 2 ? [lreverse $new_cells] : $new_cells}]
  foreach inst $order {
    set centre [neighbours_centre $inst $placed]
    if {![llength $centre]} {
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    utl::error FLW 954 "New cell [$inst getName] connects to no placed cell"
  }
}

# CLOCK AND SCAN OF NEW FLOPS
# A new flop takes the clock leaf of the nearest flop of its own context slot, behind the same clock
# gate, so the tree keeps its buffers.
proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach flop $new_flops {
  set name [$flop getName]
  if {![regexp {^(.*)\.[^.]*$} $name -> group]} {
    utl::error FLW 955 "New register $name has no group to take its clock from"
  }
  set nearest ""
  foreach inst [$block getInsts] {
    if {$inst eq $flop || [lsearch -exact $new_flops $inst] >= 0 || ![string match SDFH* [[$inst getMaster] getName]]
        || [string first "$group." [$inst getName]] != 0} {
      continue
    }
    if {$nearest eq "" || [distance $inst $flop] < [distance $nearest $flop]} {
      set nearest $inst
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 956 "No register of $group clocks a neighbour of $name"
  }
  set leaf [[$nearest findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  # Scan enable comes from the same branch as the neighbour's, which the base build padded for hold
  # against this clock leaf; the port's own net reaches a leaf register 7 to 21 ps early.
  set enable [[$nearest findITerm SE] getNet]
  if {$enable eq "NULL"} {
    set enable $scan_enable
  }
  [$flop findITerm SE] connect $enable
  puts "ECO clock: $name on leaf [$leaf getName], scan enable on [$enable getName], beside [$nearest getName]"
}

# Chain links: each scan flop's input and the flop whose output drives it, with SDFHx1's QN feeding
# the next SI as the stitch made them, so every chain keeps its inversion per flop.
proc chain_links {block} {
  set links {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend links [list [$iterm getInst] $inst]
      }
    }
  }
  return $links
}
set scan_buffers 0
foreach flop $new_flops {
  set best ""
  foreach link [chain_links $block] {
    lassign $link previous next
    if {$previous eq $flop || $next eq $flop} {
      continue
    }
    set detour [expr {[distance $previous $flop] + [distance $flop $next] - [distance $previous $next]}]
    if {$best eq "" || $detour < [lindex $best 0]} {
      set best [list $detour $previous $next]
    }
  }
  lassign $best detour previous next
  set link_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]

  # The link net is held through the repair below, so the new flop reads it through a buffer of its
  # own, whose output net hold repair can then pad.
  incr scan_buffers
  set scan_net [odb::dbNet_create $block "eco_scan_net$scan_buffers"]
  set scan_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "eco_scan_buffer$scan_buffers"]
  [$scan_buffer findITerm A] connect $link_net
  [$scan_buffer findITerm Y] connect $scan_net
  [$flop findITerm SI] connect $scan_net
  $scan_buffer setLocation {*}[$flop getLocation]
  $scan_buffer setPlacementStatus PLACED
  lappend new_cells $scan_buffer
  puts "ECO scan: [$flop getName] between [$previous getName] and [$next getName]"
}

# Chain lengths from the scan inputs, for the scan shift simulation. From each scan input and each
# flop's QN the walk looks for the next scan input pin through buffers only (port, hold and repair
# buffers stand anywhere along a chain), breadth first, so a functional buffer on QN leads nowhere.
proc next_scan_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set following {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend following $output
          }
        }
      }
    }
    set nets $following
  }
  return ""
}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set length 0
  set seen {}
  set flop [next_scan_flop [$bterm getNet]]
  while {$flop ne "" && ![dict exists $seen [$flop getName]]} {
    dict set seen [$flop getName] 1
    incr length
    set output [[$flop findITerm QN] getNet]
    set flop [expr {$output eq "NULL" ? "" : [next_scan_flop $output]}]
  }
  puts "ECO scan chain $chain: $length registers"
}

# TIMING OF THE NEW LOGIC
# The copied cones read nets of the routed database that are already loaded and late, and the new
# cells come at the synthesis's drive strengths. First, an old net that gains at least two new
# readers and ends with ECO_ISOLATE_READERS readers or more hands its new readers to a buffer of
# their own, so that the old driver sees one more load, not dozens. Then every cell and net of the
# base revision is held (dont_touch), and repair sizes the new cells, swaps their threshold voltage
# and buffers the new nets, on placement parasitics. The resizer refuses a buffer in front of a held
# reader (RSZ-3006), so a repair that stops on that is reported and the stage goes on. Hold is
# repaired on the new nets alone. ECO_REPAIR = 0 leaves all this out.
if {[setting ECO_REPAIR 1]} {
  set isolate_readers [setting ECO_ISOLATE_READERS 12]
  set isolation_master [$db findMaster BUFx4f_ASAP7_75t_L]
  set isolated 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND CLOCK} || $net eq $scan_enable || ![dict exists $net_before $name]} {
      continue
    }
    set readers {}
    set total 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr total
        if {![dict exists $before [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
          lappend readers $iterm
        }
      }
    }
    if {[llength $readers] < 2 || $total < $isolate_readers} {
      continue
    }
    incr isolated
    set buffer [odb::dbInst_create $block $isolation_master "eco_isolate$isolated"]
    set output [odb::dbNet_create $block "eco_isolate_net$isolated"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set x 0
    set y 0
    foreach iterm $readers {
      $iterm disconnect
      $iterm connect $output
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $buffer setLocation [expr {$x / [llength $readers]}] [expr {$y / [llength $readers]}]
    $buffer setPlacementStatus PLACED
  }
  puts "ECO repair: $isolated old nets hand their new readers to a buffer of their own"

  set held_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  # New nets that reach a held reader are held too, since a buffer in front of that reader is
  # refused; their new drivers can still be sized.
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    set hold [expr {[dict exists $net_before [$net getName]] || [$net getSigType] eq "CLOCK" || $net eq $scan_enable}]
    foreach iterm [$net getITerms] {
      if {$hold} {
        break
      }
      set hold [expr {[$iterm isInputSignal] && [dict exists $before [[$iterm getInst] getName]]}]
    }
    if {$hold} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "ECO repair: [llength $held_cells] cells and [llength $held_nets] nets held"
  estimate_parasitics -placement
  report_round placed
  foreach step {repair_design {repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning}
      {repair_timing -hold -hold_margin 6}} {
    if {[catch {{*}$step} message]} {
      puts "ECO repair: [lindex $step 0] stopped: $message"
    }
  }
  report_round repaired
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }

  # The copied cones read old nets that arrive late. Old cells on the paths that stay short are
  # swapped to their SLVT twins in place, which moves no cell and keeps the placement frozen.
  source [file join [file dirname [info script]] slvt_critical.tcl]
  swap_critical_to_slvt $::env(FBD_SLVT_SLACK) $::env(FBD_SLVT_SHARE) {estimate_parasitics -placement}
  report_round swapped
}

# LEGALIZATION
# Every cell of the routed database is locked, so that only new cells move.
legalize_changed $block $before existing

# CHANGED CELLS AND NETS
set changes [cell_changes $block $before]
set added [dict get $changes added]
set moved [dict get $changes moved]
set removed [dict get $changes removed]
set budget [expr {int(0.02 * $instances)}]
puts "ECO cells: [expr {$added - [llength $new_flops]}] gates and [llength $new_flops] flops added, $moved moved,\
  [dict get $changes resized] resized, $removed removed"
puts "ECO disturbance: [expr {$added + $moved}] cells added or moved, against $budget (2% of $instances instances)"

# REROUTE
# With ECO_REROUTE = changed, nets whose pins changed lose their wires, and so does every net of a
# cell beside a changed one, since the router stops with DRT-1231 on a pin whose access a new cell
# blocks. With ECO_REROUTE = all, every signal net loses its wires and keeps its guides, as in the
# post-route repair stage of the partitions; no cell moves either way.
if {$reroute eq "all"} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  puts "ECO nets: [unroute_all $block] routed again (all signal nets, on their guides)"
} else {
  lassign [cells_beside $block [dict get $changes changed] $neighbour_margin] changed neighbours
  puts "ECO nets: [unroute_touched $block $net_before $changed] routed again, $neighbours cells beside the changed ones"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  clear_kept_guides $block
}

# DETAILED ROUTING
set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -drc_report_iter_step 5 -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  utl::error FLW 957 "Detailed routing stopped ($message). With ECO_REROUTE = changed, a DRT-1231 names a pin\
    whose access the changed cells affect; ECO_REROUTE = all routes every signal net again."
}
set violations [drt::detailed_route_num_drvs]
if {$violations != 0} {
  utl::error FLW 958 "Detailed routing left $violations violations ($::env(REPORTS_DIR)/7_eco_drc.rpt)"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 959 "Detailed routing left unrouted nets"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# RESULTS
# The routed patch goes to the timing step (routed_slvt.tcl), which writes the flow's 6_1_fill.
write_db $::env(RESULTS_DIR)/7_eco_route.odb

# TIMING ON THE NEW ROUTING
set spef_after [file join $::env(RESULTS_DIR) 7_eco_after.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_after
read_corners $spef_after
report_round after
report_checks -path_delay max -to [get_pins u_dequant/deq_residual*/D] -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# RUN RECORD
puts "ECO RECORD"
puts "ECO | figure | before | after |"
puts "ECO | worst setup slack, design (ps) | $slack(before,design) | $slack(after,design) |"
puts "ECO | worst setup slack into u_dequant's deq_residual (ps) | $slack(before,dequant) | $slack(after,dequant) |"
puts "ECO | worst setup slack into the tile buffers' pins (ps) | $slack(before,tile) | $slack(after,tile) |"
puts "ECO | gates added | | [expr {$added - [llength $new_flops]}] |"
puts "ECO | flops added | | [llength $new_flops] |"
puts "ECO | cells removed | | $removed |"
puts "ECO | cells added or moved | | [expr {$added + $moved}] of $budget allowed ($instances instances) |"
