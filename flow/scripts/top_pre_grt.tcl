# SLEW MARGIN AT GLOBAL ROUTE
# The global route's design repair, and the one after its hold repair (top_post_grt.tcl), aim
# FBD_GRT_SLEW_MARGIN percent under the slew limit. At no margin it left 48 nets over the limit on
# its own estimate and changed no cell for them, and the routed top kept slew violations on long
# nets whose drivers were already the strongest SLVT buffers; with 20% it mended all of them with
# timing at global route unchanged (runs/top-tree-common-point.rst, section Slew margin at global
# route). The earlier stages keep their own repair as it was.
set ::env(SLEW_MARGIN) $::env(FBD_GRT_SLEW_MARGIN)
puts "Global route repair with a slew margin of $::env(SLEW_MARGIN)%"
