# SLEW MARGIN AT GLOBAL ROUTE
# The global route's design repair, and the one after its hold repair (top_post_grt.tcl), aim
# FBD_GRT_SLEW_MARGIN percent under the slew limit. At no margin it left 48 nets over the limit on
# its own estimate and changed no cell for them, and the routed top kept slew violations on long
# nets whose drivers were already the strongest SLVT buffers; with 20% it mended all of them with
# timing at global route unchanged (runs/top-tree-common-point.rst, section Slew margin at global
# route). The earlier stages keep their own repair as it was.
set ::env(SLEW_MARGIN) $::env(FBD_GRT_SLEW_MARGIN)
puts "Global route repair with a slew margin of $::env(SLEW_MARGIN)%"

# M7 CAPACITY
# The band's M5 straps at 2.7 um a rail moved vertical demand to M7 (1.2% used), and the first global
# route on them ended with one overflow on M7 at the west edge of bank 2 (441.2, 126.5 um), where the
# register file's own M7 strap leaves two tracks in the cell at the platform's 25% reduction. M7 keeps
# a 10% reduction instead.
set_global_routing_layer_adjustment M7 0.10
