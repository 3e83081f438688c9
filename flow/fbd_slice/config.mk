export DESIGN_NAME = fbd_slice
MACROS = fakeram7_64x256 fakeram7_128x64
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# SYNTHESIS
export VERILOG_FILES = $(addprefix $(FBD_ROOT)/rtl/,fbd_pkg.sv $(SLICE_RTL))

# FLOORPLAN
# The outline fixed at RTL freeze: the routed area at the utilization target
export DIE_AREA = 0 0 168 92
export CORE_AREA = 0.432 0.81 167.568 90.99
export MACRO_PLACEMENT_TCL = $(FBD_SCRIPTS)/fbd_slice_macros.tcl
export PDN_TCL = $(FBD_SCRIPTS)/partition_pdn.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FBD_SCRIPTS)/fbd_slice_pins.tcl
export PLACE_DENSITY = 0.50

# CLOCK TREE
# Scan chains are stitched again leaf by leaf once the tree is built (scan_leaf_order.tcl).
export FBD_SCAN_LEAF_ORDER = 1

# ROUTING
export MAX_ROUTING_LAYER = M6
