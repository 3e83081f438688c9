FLOW_HOME ?= /opt/orfs/flow
ROOT := $(abspath $(dir $(abspath $(lastword $(MAKEFILE_LIST))))..)
BUILD ?= $(ROOT)/build/flow
NUM_CORES ?= 6
# The partitions' views for the top (PARTITION VIEWS below)
VIEWS = $(ROOT)/build/views

# SOURCE DATES
# The flow's rules go by file dates, and a fresh checkout dates every file at the moment it was laid.
# Before anything is made, each committed file that is unchanged takes the date of the last commit
# that changed it, once for the whole make, so that a stage is redone only when one of its inputs
# changed in content.
ifndef FBD_SOURCE_DATES
export FBD_SOURCE_DATES := $(shell $(ROOT)/flow/scripts/source_dates.sh $(ROOT) >&2 && echo done)
$(if $(FBD_SOURCE_DATES),,$(error flow/scripts/source_dates.sh failed))
endif

LEVELS = fbd_slice fbd_header fbd_top
STAGES = floorplan place cts route finish

# The platform assigns DONT_USE_CELLS with '=', so only the command line can change it. DFFHQx4 has no
# scan twin, and SLVT is kept for timing repair, so synthesis leaves it out.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

# Later stages must never synthesize again with their own cell list, so they take the synthesis
# outputs as up to date. The level's synth target, which every stage depends on, remakes them first.
keep_synth = $(foreach file,1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc,\
  -o $(BUILD)/$(1)/results/asap7/$(1)/base/$(file))

# The flow's own steps run one at a time (-j1) even under a parallel make of several levels: its
# 2_floorplan.sdc names 2_1_floorplan.sdc, which only the floorplan step writes and no rule makes, so
# a job slot handed down from 'make -j2' failed a clean build with "No rule to make target".
orfs = cd $(ROOT) && $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) NUM_CORES=$(NUM_CORES)

.PHONY: all $(LEVELS) $(foreach level,$(LEVELS),$(level)-synth $(STAGES:%=$(level)-%) $(level)-orfs \
  $(level)-report $(level)-check $(level)-targets $(level)-spread $(level)-abstract) fbd_top-clock fbd_top-closure \
  fbd_top-timing

all: fbd_top

PARTITIONS = fbd_slice fbd_header
$(PARTITIONS): %: %-repair
fbd_top: fbd_top-timing

$(LEVELS:%=%-synth): %-synth:
	$(call orfs,$*) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

define stage_rule
$(1)-$(2): $(1)-synth
	$$(call orfs,$(1)) $$(call keep_synth,$(1)) DONT_USE_CELLS="$$(DONT_USE)" $(2)
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(level),$(stage)))))

# POST-ROUTE REPAIR
# Every level's build ends with a scripted ECO on its routed database
# (flow/scripts/post_route_repair.tcl): repair of setup, hold and slew with extracted parasitics,
# legalization of the new and resized cells alone, and detailed routing again, in the flow variant
# 'repair'. Rerouting only the touched nets stalled on the slice, so every signal net of a partition
# is routed again on its kept guides. The top's too: routing only the touched nets and their
# neighbours stopped there with DRT-1231 after two hours (runs/top-build-frozen-outline.rst).
results = $(BUILD)/$(1)/results/asap7/$(1)/$(2)
REPAIR_REROUTE ?= all
# The repair ends with the routed top's setup step (routed_slvt.tcl) on its own extracted wires:
# threshold voltage only, with its hold guard and the port registers' clock drivers. Routing left
# the header unit 1.5 ps short of setup at sign-off on hdr_credit[2] into a lookup slot register
# clocked 44 ps before the port registers' mean, where every cell on the path was SLVT already
# (runs/issue-mends-build.rst).
REPAIR_HOLD_FLOOR ?= 3
TOP_REPAIR_REROUTE ?= all
# The repair ends with the routed top's setup step (routed_slvt.tcl) on its own extracted wires:
# threshold voltage only, with its hold guard and the port registers' clock drivers. Routing left
# the header unit 1.5 ps short of setup at sign-off on hdr_credit[2] into a lookup slot register
# clocked 44 ps before the port registers' mean, where every cell on the path was SLVT already
# (runs/issue-mends-build.rst).
REPAIR_HOLD_FLOOR ?= 3
# With TOP_CLOCK_STAGE = 1 the top's repair starts from its clock stage (below); otherwise every
# level's repair starts from its route.
TOP_CLOCK_STAGE ?= 0
repair_source = $(if $(filter fbd_top,$(1)),$(if $(filter 1,$(TOP_CLOCK_STAGE)),$(call results,$(1),clock)/6_1_fill.odb,$(call results,$(1),base)/6_final.odb),$(call results,$(1),base)/6_final.odb)
repair = $(call orfs,$(1)) $(call keep_synth,$(1)) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=repair \
  REPAIR_REROUTE=$(if $(filter fbd_top,$(1)),$(TOP_REPAIR_REROUTE) REPAIR_SOURCE=$(call repair_source,$(1)),$(REPAIR_REROUTE))
define repair_rule
$(call results,$(1),repair)/7_repair_route.odb: $(call repair_source,$(1)) \
    $(ROOT)/flow/scripts/post_route_repair.tcl $(ROOT)/flow/scripts/reroute_changed.tcl \
    $(ROOT)/flow/scripts/stage_setup.tcl
	$$(call repair,$(1)) run RUN_SCRIPT=$(ROOT)/flow/scripts/post_route_repair.tcl RUN_LOG_NAME_STEM=7_repair
$(call results,$(1),repair)/6_final.odb: $(call results,$(1),repair)/7_repair_route.odb \
    $(ROOT)/flow/scripts/routed_slvt.tcl $(ROOT)/flow/scripts/slvt_critical.tcl \
    $(ROOT)/flow/scripts/clock_leaves_lib.tcl
	$$(call repair,$(1)) ROUTED_ODB=$(call results,$(1),repair)/7_repair_route.odb \
	  ROUTED_SPEF=$(call results,$(1),repair)/7_repair_after.spef ROUTED_HOLD_FLOOR=$(REPAIR_HOLD_FLOOR) \
	  ROUTED_PORT_REGISTER_MARGIN=5 ROUTED_LEAF_SETUP_MARGIN=2 \
	  run RUN_SCRIPT=$(ROOT)/flow/scripts/routed_slvt.tcl RUN_LOG_NAME_STEM=7_repair_timing
	$$(call repair,$(1)) do-6_report
	$$(call repair,$(1)) do-gds
$(1)-repair: $(1)-finish
	$$(MAKE) --no-print-directory -f $(ROOT)/flow/Makefile $(call results,$(1),repair)/6_final.odb
endef
$(foreach level,$(LEVELS),$(eval $(call repair_rule,$(level))))

# SLVT ON THE ROUTED TOP
# The top's build ends with a setup fix on its routed database's extracted wires
# (flow/scripts/routed_slvt.tcl), in the flow variant 'timing': cells on paths within the SLVT
# slack take their SLVT twins in place, so no cell moves and no wire changes, and hold buffers and
# cells on paths near a hold miss keep their flavour. Since the top's tree shares the partitions'
# feed and its global route repairs slew after hold, the step starts from the route itself
# (TOP_REPAIR = 0); with TOP_REPAIR = 1 it starts from the post-route repair above, whose hold
# buffers on the return bus's long wires into slice 2 had left setup at -157.5 ps there
# (runs/top-build-frozen-outline.rst). Its port registers' clocks are judged from the mean of all the
# clock's registers at each corner, the mean that sign-off's clocks check and the port budgets count
# from (ROUTED_PORT_REGISTER_MEAN = all, flow/scripts/port_register_clocks.tcl). Hold buffers on paths
# that still miss setup are tried one faster twin at a time (ROUTED_HOLD_BUFFER_TRIALS = 1), and a
# path into or out of a partition keeps 15 ps of hold at the top: on pix0_ready into slice 0 the flat
# timing read hold 11.3 ps below the top's sign-off (11.2 against 22.5 ps at FF, build of commit
# c4bf726), so 15 ps keeps about 4 ps flat; setup there read 22.3 ps below the top's (-9.6 against
# +12.7 ps at SS), so such a path is held to 30 ps of setup at the top.
#
# TOP CLOSURE
# Between the route and the SLVT step, the closure stage (flow/scripts/top_closure.tcl, flow variant
# 'closure') repairs slew and capacitance on the extracted wires with the partitions' input pin
# limits, holds paths into the partitions to their hold floor, repairs what is left of setup and
# hold, and routes the changed nets and their neighbours again. Off by default (TOP_CLOSURE = 1 puts
# it in): its first full run on the top of commit 3647c84 changed 2,488 cells, routed 16,255 nets
# again and stopped with DRT-1231 on a register file's pin at the start of the router's third pass
# (runs/top-closure.rst).
TOP_REPAIR ?= 0
TOP_CLOSURE ?= 0
CLOSURE_THREADS ?= $(NUM_CORES)
$(call results,fbd_top,closure)/6_final.odb: $(call results,fbd_top,base)/6_final.odb \
    $(ROOT)/flow/scripts/top_closure.tcl $(ROOT)/flow/scripts/reroute_changed.tcl $(ROOT)/flow/scripts/stage_setup.tcl \
    $(foreach level,fbd_slice fbd_header,$(VIEWS)/$(level)/$(level)_slow.lib $(VIEWS)/$(level)/$(level)_fast.lib)
	$(call orfs,fbd_top) $(call keep_synth,fbd_top) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=closure \
	  NUM_CORES=$(CLOSURE_THREADS) run RUN_SCRIPT=$(ROOT)/flow/scripts/top_closure.tcl RUN_LOG_NAME_STEM=7_closure
	$(call orfs,fbd_top) $(call keep_synth,fbd_top) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=closure do-6_report
	$(call orfs,fbd_top) $(call keep_synth,fbd_top) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=closure do-gds
fbd_top-closure: fbd_top-finish
	$(MAKE) --no-print-directory -f $(ROOT)/flow/Makefile $(call results,fbd_top,closure)/6_final.odb
top_timing_source = $(call results,fbd_top,$(if $(filter 1,$(TOP_REPAIR)),repair,$(if $(filter 1,$(TOP_CLOSURE)),closure,base)))
$(call results,fbd_top,timing)/6_final.odb: $(top_timing_source)/6_final.odb \
    $(ROOT)/flow/scripts/routed_slvt.tcl $(ROOT)/flow/scripts/slvt_critical.tcl \
    $(ROOT)/flow/scripts/partition_branches.tcl $(ROOT)/flow/scripts/clock_leaves_lib.tcl \
    $(ROOT)/flow/scripts/port_register_clocks.tcl
	$(call orfs,fbd_top) $(call keep_synth,fbd_top) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=timing \
	  ROUTED_ODB=$(top_timing_source)/6_final.odb ROUTED_SPEF=$(top_timing_source)/6_final.spef ROUTED_HOLD_FLOOR=10 \
	  ROUTED_PARTITION_SETUP_MARGIN=30 ROUTED_PARTITION_HOLD_FLOOR=15 ROUTED_PORT_REGISTER_MARGIN=5 \
	  ROUTED_PORT_REGISTER_MEAN=all ROUTED_HOLD_BUFFER_TRIALS=1 \
	  run RUN_SCRIPT=$(ROOT)/flow/scripts/routed_slvt.tcl RUN_LOG_NAME_STEM=7_timing
	$(call orfs,fbd_top) $(call keep_synth,fbd_top) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=timing do-6_report
	$(call orfs,fbd_top) $(call keep_synth,fbd_top) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=timing do-gds
fbd_top-timing: $(if $(filter 1,$(TOP_REPAIR)),fbd_top-repair,$(if $(filter 1,$(TOP_CLOSURE)),fbd_top-closure,fbd_top-finish))
	$(MAKE) --no-print-directory -f $(ROOT)/flow/Makefile $(call results,fbd_top,timing)/6_final.odb

# TOP CLOCK LEAVES
# A clock ECO of the routed top in the flow variant 'clock' (flow/scripts/top_clock_leaves.tcl):
# clock nets whose loads stand far from their driver are split between copies of it, and the
# registers listed in the top's CLOCK_EARLIER move to an earlier net. Off by default: its first run
# left 21,442 router violations halfway through the second pass (runs/top-clock-leaves.rst).
$(call results,fbd_top,clock)/6_1_fill.odb: $(call results,fbd_top,base)/6_final.odb \
    $(ROOT)/flow/scripts/top_clock_leaves.tcl $(ROOT)/flow/scripts/clock_leaves_lib.tcl $(ROOT)/flow/scripts/stage_setup.tcl \
    $(ROOT)/flow/scripts/reroute_changed.tcl
	$(call orfs,fbd_top) $(call keep_synth,fbd_top) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=clock \
	  run RUN_SCRIPT=$(ROOT)/flow/scripts/top_clock_leaves.tcl RUN_LOG_NAME_STEM=7_clock
fbd_top-clock: fbd_top-finish
	$(MAKE) --no-print-directory -f $(ROOT)/flow/Makefile $(call results,fbd_top,clock)/6_1_fill.odb

# Partition views for the top, abstract LEF and one Liberty file a corner, remade whenever the
# partition's database is newer. Each corner has a session of its own, so that the fast view keeps
# its own clock-to-output. The typical view serves sign-off's power corner, and its library list is
# expanded in the flow, where the platform defines it.
# Each timed input pin of a view carries VIEW_PIN_SLEW (ps) as its max_transition, the kit's own
# default limit, so that the top repairs and checks the slew there (flow/scripts/view_pin_limits.tcl).
ABSTRACT_SOURCE ?= 6_final
VIEW_VARIANT ?= repair
export VIEW_PIN_SLEW ?= 320
views = FLOW_VARIANT=$(VIEW_VARIANT) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) VIEWS_DIR=$(VIEWS)/$(1) \
  FBD_VIEW_PIN_SLEW=$(VIEW_PIN_SLEW) run RUN_SCRIPT=$(ROOT)/flow/scripts/top_partition_views.tcl
define view_rule
$(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1)_slow.lib $(VIEWS)/$(1)/$(1)_fast.lib \
    $(VIEWS)/$(1)/$(1)_typical.lib &: $(call results,$(1),$(VIEW_VARIANT))/$(ABSTRACT_SOURCE).odb \
    $(ROOT)/flow/scripts/top_partition_views.tcl $(ROOT)/flow/scripts/view_pin_limits.tcl
	$$(call orfs,$(1)) CORNERS=slow $$(call views,$(1)) RUN_LOG_NAME_STEM=views_slow
	$$(call orfs,$(1)) CORNERS=fast $$(call views,$(1)) RUN_LOG_NAME_STEM=views_fast
	$$(call orfs,$(1)) CORNERS=typical TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' \
	  $$(call views,$(1)) RUN_LOG_NAME_STEM=views_typical
	cp $(call results,$(1),$(VIEW_VARIANT))/6_final.gds $(VIEWS)/$(1)/$(1).gds
$(1)-abstract: $(if $(filter repair,$(VIEW_VARIANT)),$(1)-repair,$(1)-finish)
	$$(MAKE) --no-print-directory -f $(ROOT)/flow/Makefile $(VIEWS)/$(1)/$(1).lef
endef
$(foreach level,fbd_slice fbd_header,$(eval $(call view_rule,$(level))))

fbd_top-synth: fbd_slice-abstract fbd_header-abstract

# Any ORFS target, for example TARGET="clean_place place" to restart from placement
$(LEVELS:%=%-orfs): %-orfs:
	$(call orfs,$*) $(call keep_synth,$*) DONT_USE_CELLS="$(DONT_USE)" $(TARGET)

# Placed timing, congestion and picture, and the floorplan and scan check
# The top's register files have no clk pin, so it has a report script of its own.
report_script = $(if $(filter fbd_top,$(1)),top_report_placed.tcl,report_placed.tcl)
$(LEVELS:%=%-report): %-report:
	$(call orfs,$*) $(call keep_synth,$*) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(ROOT)/flow/scripts/$(call report_script,$*) \
	  RUN_LOG_NAME_STEM=report_placed

ODB ?= 3_place.odb
$(LEVELS:%=%-check): %-check:
	$(call orfs,$*) $(call keep_synth,$*) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(ROOT)/flow/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(ODB)

# Clock arrival spread over a level's own registers at SS (flow/scripts/clock_spread.tcl), on the tree
# stage's database unless SPREAD_ODB names another of the variant's (FLOW_VARIANT) databases. The
# clock's unrouted wires are estimated on SPREAD_CLOCK_LAYER, as in the tree stage (cts_pre.tcl):
# on the top of record, that estimate's mean register arrival came 9.3 ps over the routed and
# extracted top's, where the platform's clock wire put it 213.4 ps over (runs/partitions-rebuild.rst).
SPREAD_ODB ?= 4_cts.odb
SPREAD_CLOCK_LAYER ?= M5
$(LEVELS:%=%-spread): %-spread:
	$(call orfs,$*) $(call keep_synth,$*) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(ROOT)/flow/scripts/clock_spread.tcl \
	  RUN_LOG_NAME_STEM=clock_spread SPREAD_ODB=$(SPREAD_ODB) SPREAD_CLOCK_LAYER=$(SPREAD_CLOCK_LAYER)

# Every level is judged on its last stage's database.
target_odb = $(call results,$(1),$(if $(filter fbd_top,$(1)),timing,repair))/6_final.odb
$(LEVELS:%=%-targets): %-targets:
	$(call orfs,$*) $(call keep_synth,$*) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(ROOT)/flow/scripts/check_targets.tcl \
	  RUN_LOG_NAME_STEM=check_targets CHECK_ODB=$(call target_odb,$*)
