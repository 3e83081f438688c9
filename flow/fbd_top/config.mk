export DESIGN_NAME = fbd_top
MACROS = fakeregfile_64x64
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# PARTITIONS
# Each partition comes in as its abstract LEF and one Liberty view a corner, written from its own run.
PARTITIONS = fbd_slice fbd_header
FBD_VIEWS ?= $(FBD_ROOT)/build/views
partition_view = $(foreach partition,$(PARTITIONS),$(FBD_VIEWS)/$(partition)/$(partition)$(1))
export ADDITIONAL_LEFS += $(call partition_view,.lef)
export SLOW_LIB_FILES += $(call partition_view,_slow.lib)
export FAST_LIB_FILES += $(call partition_view,_fast.lib)
export ADDITIONAL_GDS += $(call partition_view,.gds)

# SYNTHESIS
# The partitions' RTL gives only their ports, since synthesis keeps them as black boxes. It is still
# elaborated first, so synthesis must know their SRAMs as cells.
export SYNTH_BLACKBOXES = $(PARTITIONS)
export ADDITIONAL_LIBS += $(foreach macro,fakeram7_64x256 fakeram7_128x64 fakeram7_64x28,$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
export SYNTH_CANONICALIZE_TCL = $(FBD_SCRIPTS)/top_synth_blackboxes.tcl
# The size estimate that flattens small modules has no figure for a black box, so every module of
# the top is kept.
export SYNTH_MINIMUM_KEEP_SIZE =
TOP_RTL = \
  fbd_clock_gate.sv \
  fbd_sync.sv \
  fbd_reset_sync.sv \
  fbd_reset_leaf.sv \
  fbd_regfile_64x64.sv \
  fbd_reset_control.sv \
  fbd_command_decoder.sv \
  fbd_read_queue.sv \
  fbd_read_arbiter.sv \
  fbd_destination_list.sv \
  fbd_request_fifo.sv \
  fbd_axi_reader.sv \
  fbd_return_buffer.sv \
  fbd_return_bus.sv \
  fbd_message_repeater.sv \
  fbd_top.sv
export VERILOG_FILES = $(addprefix $(FBD_ROOT)/rtl/,fbd_pkg.sv $(sort $(SLICE_RTL) $(HEADER_RTL) $(TOP_RTL)))

# FLOORPLAN
# The outline is worked out from the partitions' abstracts before the floorplan is made.
export PRE_FLOORPLAN_TCL = $(FBD_SCRIPTS)/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FBD_SCRIPTS)/fbd_top_macros.tcl
# The placer fills the band around the register-file column, 15 um either side, to at most 45%.
export FBD_BANK_DENSITY ?= 45
export FBD_BANK_CLEARANCE ?= 15
export PDN_TCL = $(FBD_SCRIPTS)/top_pdn.tcl
# A trial option, off: the units listed are held within FBD_BAND_REGION_MARGIN um of the header
# unit's sides, in the band, through global placement (top_band_region.tcl). At 60 and 100 um it left
# detailed placement at -258 to -356 ps (runs/aligner-window-rework.rst).
export FBD_BAND_REGION_MARGIN ?=
export FBD_BAND_REGION_UNITS ?= u_command_decoder u_read_arbiter u_destination_list u_request_fifo u_axi_reader \
  u_return_buffer u_return_bus u_reset_control u_fabric_ready_sync

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FBD_SCRIPTS)/fbd_top_pins.tcl
export FBD_SCAN_CHAINS = clk_core 20 23 clk_fabric 24 25
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.60
# Global placement without its routability mode. On the slice views of the aligner rework, that mode
# inflated the band's cells around the column from its first congestion estimate on (85,215
# overflowed tiles against 59,372 on the earlier views) and spread the return buffer's cells over
# x 113 to 472 um, with detailed placement at -218.4 ps; without it they stay at 385 to 409 um and
# detailed placement reads +35.9 ps, TNS 0 (runs/aligner-window-rework.rst). The band's density
# blockage around the column (FBD_BANK_DENSITY) still spreads the cells there.
export GPL_ROUTABILITY_DRIVEN = 0
# The register files' read and write registers are held beside their pins through global placement,
# and the reset leaves move to the band's first rows above the pins that they serve.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FBD_SCRIPTS)/top_return_buffer_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FBD_SCRIPTS)/top_reset_leaves.tcl

# CLOCK TREE
# The partitions leave the tree and get a trunk of their own along the band (cts_partition_clock.tcl).
export FBD_PARTITION_TRUNK = 1
# A register file's clock pin buffer is the one of these that brings its lead nearest the middle of
# FBD_SRAM_CLOCK_LEAD (cts_sram_clock.tcl): on the register file's clock pin their delays run from
# 9.5 ps under that of BUFx6f to 21 ps over it. The fabric clocks' only early enough tap is the
# root, which led by 61.4 to 67.4 ps with BUFx6f at the tree stage and by up to 65.3 ps routed, and
# a delay stage takes about 15 ps (runs/top-tree-common-point.rst). The SRAM clocks are tuned after
# the clock leaf split below (post_cts.tcl), on the tree as it stays. Routed, the fabric clocks' leads
# came out 2 to 9 ps shorter than the tree's and the core clocks' 3 to 14 ps longer, so the top aims
# at the middle of the plan's 40 to 60 ps, give or take 4.
export FBD_SRAM_CLOCK_LEAD = 48 56
export FBD_SRAM_CLOCK_PIN_CELLS = BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_SL \
  BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R \
  BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
# The reset leaves leave the tree too, and each gets a clock leaf of its own next to it.
export PRE_CTS_TCL = $(FBD_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL = $(FBD_SCRIPTS)/top_post_cts.tcl
# With the partition trunk balanced (cts_partition_clock.tcl's per-branch delay), the tree stage's
# hold repair took 12,326 buffers to reach +3.0 ps on the placement of the build on the rebuilt
# partitions, over 40% of the instances (it stopped with RSZ-0060 at 11,854); the top of record's took
# 11,271 (runs/partitions-rebuild.rst). With the port registers' hooks and the register files'
# registers held at their pins, it stopped with RSZ-0060 at 13,313 buffers (runs/top-column-registers.rst).
export FBD_MAX_BUFFER_PERCENT = 50
# The tree stage (post_cts.tcl) splits clock nets whose loads stand more than this far (um) from their
# driver, and moves the listed registers to a clock net about CLOCK_EARLIER_BY (ps) earlier: the core
# reset synchronizer's last stage drives the partitions' resets and the command port, and was clocked
# 53.3 ps after the mean of the port registers, against 47.2 ps, at the slow corner. The routed top's
# clock stage (flow/scripts/top_clock_leaves.tcl) takes the same settings.
export FBD_TREE_CLOCK_LEAVES = 1
export CLOCK_LEAF_RADIUS = 25
export CLOCK_EARLIER = u_reset_control/u_core_sync/stage[2]$$_DFF_PN0_
export CLOCK_EARLIER_BY = 20
# Once the tree stands as it stays (gate and SRAM taps), every register on a port path clocked more
# than the sign-off's limit less PORT_REGISTER_MARGIN (ps) after its clock's mean moves to an earlier
# net by its own lateness (clock_leaves_lib.tcl). The margin is wide because routing put such
# registers further off than the tree stage's estimate: the command decoder's link_last_q[0] stood
# 46.7 ps after the core clock's mean at the first build's tree stage, and 102.2 ps after it on the
# routed trial top, both read the same way (arrival at SS, late derate).
export PORT_REGISTER_MARGIN = 30
# A hook beyond the leaf radius drives its register through a buffer of this cell, counted at this
# delay (ps, slow corner, one register's load).
export PORT_REGISTER_BUFFER = BUFx6f_ASAP7_75t_L
export PORT_REGISTER_BUFFER_DELAY = 16
# The partitions' branches take faster or slower buffer twins until the partitions' registers lie
# within this many ps of each other at both corners (partition_branches.tcl), against the
# specification's 30 ps of flat skew.
export PARTITION_BRANCH_AIM = 10
# The tree stage puts each clock gate with at least this many registers below it, whose registers'
# mean arrival is more than 20 ps off the mean of its clock's registers, on a tap of its own clock's
# tree through a buffer beside its pin (cts_gate_taps.tcl): the tree builder balances a gate's pin as
# if it were a register. On the placement of the first build on the rebuilt partitions, the clock's
# spread over the top's registers at the tree stage (clock wire on M5) came out at 133.1 ps with it
# against 149.6 ps without (runs/partitions-rebuild.rst).
export FBD_GATE_TAP_REGISTERS = 100
# Hold at the fast corner on the routed top came out up to 31 ps worse than the global route's
# estimate after its repair (-31.9 ps against -1.0 ps, runs/top-build-frozen-outline.rst), on the
# return bus's long wires into the partitions, so the top's hold repair aims that much higher.
export HOLD_SLACK_MARGIN = 25

# GLOBAL ROUTE
# Design repair at global route aims 20% under the slew limit (flow/scripts/top_pre_grt.tcl), and runs
# again after the global route's hold repair (flow/scripts/top_post_grt.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(FBD_SCRIPTS)/top_pre_grt.tcl
export FBD_GRT_SLEW_MARGIN = 20
export POST_GLOBAL_ROUTE_TCL = $(FBD_SCRIPTS)/top_post_grt.tcl

# ROUTING
export MAX_ROUTING_LAYER = M7

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FBD_SCRIPTS)/top_pre_final.tcl
