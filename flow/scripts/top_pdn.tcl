source [file join [file dirname [info script]] floorplan_util.tcl]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BAND GRID
# Rails and M6 straps as in the partitions. The M5 straps of the two rails stand half a pitch apart
# rather than in pairs: a pair leaves an 88 nm M4 slot between its rails' M2-M5 via stacks, exactly a
# signal via with its spacing on both sides, and a router patch on such a via broke M4 spacing. They
# stand 2.7 um apart a rail (5.4 um before): the rails between two VDD straps beside the register
# files carried the cells' current 2.7 um along M1 and M2, and static drop on VDD there went from
# 1.97% to 1.70% (runs/top-power-grid.rst, section Register-file column).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MESH
# M7 straps over the whole strip, and M8 and M9 laid out so that every bump of signoff/fbd_top.toml
# lands on a crossing of its own rail's M8 and M9 straps. A rail's bumps stand 40 um apart along the
# strip and 40 um apart across it, the two rails 2.4 um apart along and 20 um apart across. M9 repeats
# the bump pair every 5 um, and M8 alternates the rails every 20/7 um, which puts both rails' bump rows
# on straps of their own (VSS at 8 um and VDD at 28 um from the die's edge, then every 40 um). The
# cut pitches keep the M6-M7 and M8-M9 via arrays at the deck's spacing.
set core [ord::get_db_core]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set vss_bump {10.432 8.0} ;# first VSS bump
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.257 -pitch 5.714 -starts_with GROUND \
  -offset [expr {[lindex $vss_bump 1] - $core_bottom}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 5.0 -starts_with GROUND \
  -offset [expr {[lindex $vss_bump 0] - $core_left}]
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition's supply pins are its M6 straps, joined from the M7 straps above it.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {fbd_slice fbd_header}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# RETURN BUFFER
# Each register file carries its supply on 37 M4 pin rows and gets M5 and M7 straps of its own, centred
# on it. The register files stand side by side, and pdngen drops a strap that comes closer than the
# wide-metal spacing to a neighbour's halo, so the straps keep that much more than the halo from
# either edge. This also keeps the pin column free of straps whichever way a register file faces.
lassign [macro_size fakeregfile_64x64] bank_width
set bank_halo 1.08
set bank_margin [expr {$bank_halo + 0.072}]
set m5_pair 0.312 ;# two 0.12 straps with their 0.072 gap
set m5_pitch 1.104
set m5_pairs [expr {int(($bank_width - 2 * $bank_margin - $m5_pair) / $m5_pitch) + 1}]
set m7_pair 1.216 ;# two 0.544 straps with their 0.128 gap
set m7_pitch [expr {2 * $m5_pitch}]
set m7_pairs [expr {int(($bank_width - 2 * $bank_margin - $m7_pair) / $m7_pitch) + 1}]
# Along the files' north and south edges the grid's halo is half the placement halo: pdngen keeps the
# band's straps a halo away from a macro, and with the whole halo the M5 straps stopped short of the
# first rail beyond it, so that rail took its current along M1 and M2 from the straps either side of
# the column (static drop 2.50% on VDD at its middle, runs/top-power-grid.rst).
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo [list $bank_halo 0.54 $bank_halo 0.54]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -number_of_straps $m5_pairs \
  -offset [expr {($bank_width - ($m5_pairs - 1) * $m5_pitch - $m5_pair) / 2 + 0.06}]
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.128 -pitch $m7_pitch -number_of_straps $m7_pairs \
  -offset [expr {($bank_width - ($m7_pairs - 1) * $m7_pitch - $m7_pair) / 2 + 0.272}]
# M6 straps across each file join its M5 and M7 straps at every crossing, where only stacked vias
# through M6 did before.
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.9
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}
