# TOP CLOCK LEAVES
# A scripted clock ECO of the routed top, between its route and its post-route repair. The top's
# registers are sparse along the band, so the tree builder's sink clusters reach up to 150 um from
# their leaf buffer, and the far pins see clock slew of 60 to 125 ps at the typical corner, against
# sign-off's 60 ps (runs/top-clock-leaves.rst). Two fixes, each on the routed database:
# - Clock net split: a buffered clock net whose loads stand more than CLOCK_LEAF_RADIUS from its
#   driver is split into groups of that radius. The group nearest the driver stays on it, and each
#   other group gets a copy of the driver, of the same cell and fed by the same net, at its centre, so
#   that its pins keep their depth in the tree. Where no group stands near the driver, the driver
#   moves to the largest group instead.
# - Port register hook: each register named in CLOCK_EARLIER moves to the buffered clock net of
#   its own clock within CLOCK_LEAF_RADIUS whose arrival at the slow corner, plus the register's own
#   wire delay, comes nearest CLOCK_EARLIER_BY (ps) ahead of its arrival, and at least half that:
#   for registers on port paths that sign-off finds clocked too far after the mean of such registers.
# Only new and moved cells are legalized, and only their nets and those of the cells beside them are
# routed again. The post-route repair then starts from this stage's database.
source [file join [file dirname [info script]] stage_setup.tcl]

set base [file join [file dirname $::env(RESULTS_DIR)] base]
set source_odb [setting CLOCK_SOURCE [file join $base 6_final.odb]]
set source_spef [setting CLOCK_SOURCE_SPEF [file join $base 6_final.spef]]
set radius [setting CLOCK_LEAF_RADIUS 25.0]
set earlier [setting CLOCK_EARLIER {}]
set earlier_by [setting CLOCK_EARLIER_BY 20.0]
set neighbour_margin [setting CLOCK_NEIGHBOUR_MARGIN 2.0]
if {[file normalize [file dirname $source_odb]] eq [file normalize $::env(RESULTS_DIR)]} {
  utl::error FLW 970 "The clock stage must write to a flow variant of its own, not beside $source_odb"
}

read_db $source_odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
if {![design_is_routed]} {
  utl::error FLW 971 "$source_odb is not fully routed"
}
source [file join [file dirname [info script]] reroute_changed.tcl]
# Fill comes out first, so that moved and new cells can be legalized into the gaps.
remove_fillers
set before [instance_state $block]
set net_before [routed_net_pins $block]
global_route -start_incremental

source [file join [file dirname [info script]] clock_leaves_lib.tcl]

# Arrivals come from the routed source's own extraction, at the slow corner, before any change.
set hooks {}
if {[llength $earlier]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source_spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(FBD_SDC)
  set_propagated_clock [all_clocks]
  set hooks [clock_leaf_hooks $block $earlier $radius $earlier_by]
}
clock_leaf_split $block $radius
clock_leaf_apply $hooks

# LEGALIZATION, ROUTING, FILL
legalize_changed $block $before
reroute_changed $block $before $net_before $neighbour_margin
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
