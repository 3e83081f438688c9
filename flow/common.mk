export FBD_ROOT := $(abspath $(dir $(abspath $(lastword $(MAKEFILE_LIST))))..)
FBD_SCRIPTS = $(FBD_ROOT)/flow/scripts
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# PLATFORM
export PLATFORM = asap7
# The first flavour gives the flops, clock buffers, taps and ties.
export ASAP7_USE_VT = LVT RVT SLVT

# MACROS
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
# The SRAM and register file models have no layout, so the GDS merge must accept them empty.
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# The SRAM Liberty is typical only and stands in at both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
SLICE_RTL = \
  fbd_clock_gate.sv \
  fbd_sram_64x256.sv \
  fbd_sram_128x64.sv \
  fbd_message_queue.sv \
  fbd_payload_buffer.sv \
  fbd_word_window.sv \
  fbd_behind_read.sv \
  fbd_field_request.sv \
  fbd_field_port.sv \
  fbd_mode_decode.sv \
  fbd_field_decode.sv \
  fbd_residual_port.sv \
  fbd_unpack.sv \
  fbd_dequant.sv \
  fbd_recon.sv \
  fbd_recon_final.sv \
  fbd_word_release.sv \
  fbd_tile_buffer.sv \
  fbd_pixel_link.sv \
  fbd_slice.sv
HEADER_RTL = \
  fbd_clock_gate.sv \
  fbd_sram_64x256.sv \
  fbd_sram_64x28.sv \
  fbd_header_lookup.sv \
  fbd_header_cache.sv \
  fbd_header_fill.sv \
  fbd_header_parser.sv \
  fbd_header_payload.sv \
  fbd_header.sv
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FBD_ROOT)/constraints/$(DESIGN_NAME).sdc
export ABC_CLOCK_PERIOD_IN_PS = 943.4
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FBD_SCRIPTS)/tie_constants.tcl
export POST_FLOORPLAN_TCL = $(FBD_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FBD_SCRIPTS)/scan_stitch.tcl
export FBD_SCAN_CHAINS = clk 0 3
export POST_GLOBAL_PLACE_TCL = $(FBD_SCRIPTS)/release_bands.tcl
export POST_RESIZE_TCL = $(FBD_SCRIPTS)/placed_repair.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# CLOCK TREE
# The SRAM clock pins leave the clock net while the tree is built and are hung back on the register
# tree afterwards, 40 to 60 ps ahead of the registers that write them. Routed leads came out 2 to
# 12 ps shorter than the tree's estimate, so the tree aims at 52 to 60 ps. Clock gates stay on the tree
# builder's gate tree, ahead of their registers by the depth of their own subtree.
export PRE_CTS_TCL = $(FBD_SCRIPTS)/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
export FBD_SRAM_CLOCK_LEAD = 52 60
# The port budgets follow the built tree, so the SDC is read again before timing repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FBD_SCRIPTS)/post_cts.tcl
export FBD_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
# Logic on paths within this slack (ps) takes SLVT ahead of setup repair, up to this share of cells.
export FBD_SLVT_SLACK = 25
export FBD_SLVT_SHARE = 0.20
# Port registers are found from the port paths (clock_leaves_lib.tcl). The flow's constraints leave
# scan shift on, so the ports that sign-off's functional mode holds are left out.
export PORT_REGISTER_EXCLUDED = scan_en scan_in* scan_out*

# ROUTING
export MIN_ROUTING_LAYER = M2
