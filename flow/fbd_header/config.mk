export DESIGN_NAME = fbd_header
MACROS = fakeram7_64x256 fakeram7_64x28
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# SYNTHESIS
export VERILOG_FILES = $(addprefix $(FBD_ROOT)/rtl/,fbd_pkg.sv $(HEADER_RTL))

# FLOORPLAN
# The outline fixed at RTL freeze: the routed area at the utilization target
export DIE_AREA = 0 0 166 92
export CORE_AREA = 0.432 0.81 165.57 90.99
export MACRO_PLACEMENT_TCL = $(FBD_SCRIPTS)/fbd_header_macros.tcl
export PDN_TCL = $(FBD_SCRIPTS)/partition_pdn.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FBD_SCRIPTS)/fbd_header_pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export POST_GLOBAL_PLACE_TCL = $(FBD_SCRIPTS)/stitch_placed.tcl
export PLACE_DENSITY = 0.55

# CLOCK TREE
# The header unit's routed SRAM leads came out 7 to 12 ps shorter than the tree's, so its tree aims at
# 56 to 64 ps, and each SRAM clock pin buffer is the one of these that brings the lead nearest 60 ps.
export FBD_SRAM_CLOCK_LEAD = 56 64
export FBD_SRAM_CLOCK_PIN_CELLS = BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_R \
  BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
# The tree builder clustered the parser's west message registers, which line the north edge, into
# leaves up to 105 um wide: one leaf buffer at x = 55 um drove registers at 8 and 113 um, and where the
# router took that net on M4 rather than M6 the far registers saw 86.6 ps of clock slew at the
# typical corner against 60. The tree stage (post_cts.tcl) splits each leaf whose loads stand more
# than 45 um from their buffer, with a copy of the buffer at each far group (three leaves, four
# copies on this placement; at 25 or 35 um the split also takes the tree's delay nets).
export FBD_TREE_CLOCK_LEAVES = 1
export CLOCK_LEAF_RADIUS = 45
export CLOCK_EARLIER =
export CLOCK_EARLIER_BY = 0

# ROUTING
export MAX_ROUTING_LAYER = M6
