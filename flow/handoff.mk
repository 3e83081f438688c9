FLOW_HOME ?= /opt/orfs/flow
HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# REVISION AND SOURCES
# The partitions end in the post-route repair stage's variant, the top in the routed SLVT step's (timing).
# HANDOFF_VARIANT sets the variant of every level, HANDOFF_VARIANT_LEVEL that of one level, and
# HANDOFF_SOURCE_LEVEL names any other final database. A partition's GDS is taken from beside its
# database unless HANDOFF_GDS_LEVEL names it.
HANDOFF_REVISION ?= base
HANDOFF_THREADS ?= 4
HANDOFF_DIR ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_MANIFEST ?= $(HANDOFF_ROOT)/runs/handoff-manifest-$(HANDOFF_REVISION).csv
# Every timed input pin of a view carries this max_transition (ps), as the partitions' views for the
# top do (flow/scripts/view_pin_limits.tcl).
VIEW_PIN_SLEW ?= 320

# The mode-11 revision's slice and top are the ECO stage's, in its copy of the tree, so that every
# target of that revision (the views, the manifest and the check) reads the same databases without
# naming them; a check run without them had made the revision's views again from the base's.
ifeq ($(HANDOFF_REVISION),eco)
HANDOFF_SOURCE_fbd_slice ?= build/eco/tree/build/flow/fbd_slice/results/asap7/fbd_slice/eco/6_final.odb
HANDOFF_SOURCE_fbd_top ?= build/eco/tree/build/flow/fbd_top/results/asap7/fbd_top/eco/6_final.odb
endif
HANDOFF_VARIANT_fbd_slice ?= $(or $(HANDOFF_VARIANT),repair)
HANDOFF_VARIANT_fbd_header ?= $(or $(HANDOFF_VARIANT),repair)
HANDOFF_VARIANT_fbd_top ?= $(or $(HANDOFF_VARIANT),timing)
handoff_results = $(HANDOFF_ROOT)/build/flow/$(1)/results/asap7/$(1)/$(HANDOFF_VARIANT_$(1))
HANDOFF_SOURCE_fbd_slice ?= $(call handoff_results,fbd_slice)/6_final.odb
HANDOFF_SOURCE_fbd_header ?= $(call handoff_results,fbd_header)/6_final.odb
HANDOFF_SOURCE_fbd_top ?= $(call handoff_results,fbd_top)/6_final.odb

handoff_levels := fbd_slice fbd_header fbd_top
handoff_corners := ss tt ff
handoff_modes := func shift

handoff_source = $(abspath $(HANDOFF_SOURCE_$(1)))
handoff_gds = $(abspath $(or $(HANDOFF_GDS_$(1)),$(HANDOFF_SOURCE_$(1):.odb=.gds)))
handoff_views = $(HANDOFF_DIR)/$(HANDOFF_REVISION)/$(1)
handoff_work = $(HANDOFF_DIR)/logs/$(HANDOFF_REVISION)/$(1)
handoff_records := $(HANDOFF_DIR)/logs/$(HANDOFF_REVISION)/records
handoff_def = $(call handoff_work,$(1))/results/asap7/$(1)/base/6_final.def
handoff_layout_files = $(addprefix $(call handoff_views,$(1))/$(1),.lef .v $(handoff_corners:%=_%.spef))

# Each session's make target is its run record, written once the session has ended, so that views
# left by a session that make did not see end are made again.
handoff_run = $(handoff_records)/$(1)_$(2).json
handoff_sessions = gds layout $(handoff_corners:%=timing_%) $(handoff_modes:%=sdc_%)
handoff_runs = $(foreach session,$(handoff_sessions),$(call handoff_run,$(1),$(session)))

# CORNERS
# ORFS reads the libraries of corner ss from SS_LIB_FILES. The platform's lists are expanded in the
# flow, where they are defined. The SRAM views are typical only and stand in at every corner, and
# the top reads its partitions' views of the same revision.
handoff_key_ss := SS
handoff_key_tt := TT
handoff_key_ff := FF
handoff_kit_ss := WC_NLDM_LIB_FILES
handoff_kit_tt := TC_NLDM_LIB_FILES
handoff_kit_ff := BC_NLDM_LIB_FILES
handoff_partition_libs = $(if $(filter fbd_top,$(1)),\
  $(foreach partition,fbd_slice fbd_header,$(call handoff_views,$(partition))/$(partition)_$(2).lib))
handoff_libs = $(handoff_key_$(2))_LIB_FILES='$(strip $$$$($(handoff_kit_$(2))) $$$$(ADDITIONAL_LIBS) \
  $(call handoff_partition_libs,$(1),$(2)))'

# SESSIONS
# Every session is an ORFS run of the level's configuration, in a work folder of its own so that
# its logs and side files stay out of the flow's tree. The top takes its partitions' abstracts and
# GDS from the same revision (FBD_VIEWS).
handoff_orfs = mkdir -p $(call handoff_work,$(1)) && cd $(call handoff_work,$(1)) && \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(call handoff_work,$(1)) NUM_CORES=$(HANDOFF_THREADS) HANDOFF_SOURCE=$(call handoff_source,$(1)) \
  HANDOFF_VIEWS=$(call handoff_views,$(1)) HANDOFF_WORK=$(call handoff_work,$(1)) \
  HANDOFF_CORNERS="$(handoff_corners)" FBD_VIEWS=$(HANDOFF_DIR)/$(HANDOFF_REVISION) \
  FBD_VIEW_PIN_SLEW=$(VIEW_PIN_SLEW)
handoff_script = RUN_SCRIPT=$(HANDOFF_ROOT)/flow/scripts/handoff_$(1).tcl
handoff_record = python3 $(HANDOFF_ROOT)/flow/scripts/handoff_manifest.py record \
  --record $(call handoff_run,$(1),$(2)) --target handoff-$(1) --variant $(HANDOFF_VARIANT_$(1)) \
  --source $(call handoff_source,$(1))

.PHONY: handoff handoff-manifest handoff-check handoff-force $(handoff_levels:%=handoff-%)

handoff: $(handoff_levels:%=handoff-%) handoff-manifest

# The source's path is kept in the work folder, so that another database remakes the views.
define handoff_level_rules
handoff-$(1): $(call handoff_runs,$(1))

$(call handoff_work,$(1))/source: handoff-force
	@mkdir -p $$(@D)
	@echo "$(call handoff_source,$(1)) $(call handoff_gds,$(1))" | cmp -s - $$@ || \
	  echo "$(call handoff_source,$(1)) $(call handoff_gds,$(1))" > $$@

$(call handoff_run,$(1),layout): $(call handoff_source,$(1)) $(HANDOFF_ROOT)/flow/scripts/handoff_layout.tcl \
    $(call handoff_work,$(1))/source
	$(call handoff_orfs,$(1)) $(if $(filter fbd_top,$(1)),HANDOFF_DEF=$(call handoff_def,$(1))) \
	  $(call handoff_script,layout) RUN_LOG_NAME_STEM=handoff_layout run
	$(call handoff_record,$(1),layout) $(call handoff_layout_files,$(1))

$(foreach corner,$(handoff_corners),$(eval $(call handoff_corner_rules,$(1),$(corner))))
$(foreach mode,$(handoff_modes),$(eval $(call handoff_mode_rules,$(1),$(mode))))
endef

# GDS
# A partition's GDS is its flow's. The top's flow merged the partitions' GDS of its own run into
# its layout, so the top is streamed again from its database with the revision's partitions.
define handoff_partition_gds
$(call handoff_run,$(1),gds): $(call handoff_gds,$(1)) $(call handoff_work,$(1))/source
	mkdir -p $(call handoff_views,$(1))
	cp $(call handoff_gds,$(1)) $(call handoff_views,$(1))/$(1).gds
	$(call handoff_record,$(1),gds) $(call handoff_views,$(1))/$(1).gds
endef

$(call handoff_run,fbd_top,gds): $(call handoff_run,fbd_top,layout) \
    $(foreach partition,fbd_slice fbd_header,$(call handoff_run,$(partition),gds) $(call handoff_run,$(partition),layout))
	$(call handoff_orfs,fbd_top) do-gds
	cp $(call handoff_work,fbd_top)/results/asap7/fbd_top/base/6_final.gds $(call handoff_views,fbd_top)/fbd_top.gds
	$(call handoff_record,fbd_top,gds) $(call handoff_views,fbd_top)/fbd_top.gds

# One corner is loaded in each timing session, so that each view carries its own corner's
# clock-to-output.
define handoff_corner_rules
$(call handoff_run,$(1),timing_$(2)): $(call handoff_run,$(1),layout) $(call handoff_source,$(1)) \
    $(HANDOFF_ROOT)/constraints/$(1).sdc $(HANDOFF_ROOT)/flow/scripts/handoff_timing.tcl \
    $(HANDOFF_ROOT)/flow/scripts/view_pin_limits.tcl \
    $(if $(filter fbd_top,$(1)),$(call handoff_run,fbd_slice,timing_$(2)) $(call handoff_run,fbd_header,timing_$(2)))
	$(call handoff_orfs,$(1)) CORNERS=$(2) $(call handoff_libs,$(1),$(2)) $(call handoff_script,timing) \
	  RUN_LOG_NAME_STEM=handoff_timing_$(2) run
	$(call handoff_record,$(1),timing_$(2)) $(call handoff_views,$(1))/$(1)_$(2).lib
endef

define handoff_mode_rules
$(call handoff_run,$(1),sdc_$(2)): $(call handoff_run,$(1),layout) $(call handoff_source,$(1)) \
    $(HANDOFF_ROOT)/constraints/$(1).sdc $(HANDOFF_ROOT)/constraints/$(1)_$(2).sdc \
    $(HANDOFF_ROOT)/flow/scripts/handoff_sdc.tcl \
    $(if $(filter fbd_top,$(1)),$(foreach corner,$(handoff_corners),\
      $(call handoff_run,fbd_slice,timing_$(corner)) $(call handoff_run,fbd_header,timing_$(corner))))
	$(call handoff_orfs,$(1)) CORNERS="$(handoff_corners)" \
	  $(foreach corner,$(handoff_corners),$(call handoff_libs,$(1),$(corner))) \
	  HANDOFF_MODE=$(2) $(call handoff_script,sdc) RUN_LOG_NAME_STEM=handoff_sdc_$(2) run
	$(call handoff_record,$(1),sdc_$(2)) $(call handoff_views,$(1))/$(1)_$(2).sdc
endef

$(foreach level,$(handoff_levels),$(eval $(call handoff_level_rules,$(level))))
$(foreach level,fbd_slice fbd_header,$(eval $(call handoff_partition_gds,$(level))))

# MANIFEST
# Committed beside the run records. It lists every file of the revision's folder, which must all
# come from a recorded run.
handoff-manifest: $(HANDOFF_MANIFEST)

$(HANDOFF_MANIFEST): $(foreach level,$(handoff_levels),$(call handoff_runs,$(level))) \
    $(HANDOFF_ROOT)/flow/scripts/handoff_manifest.py
	python3 $(HANDOFF_ROOT)/flow/scripts/handoff_manifest.py write --views $(HANDOFF_DIR)/$(HANDOFF_REVISION) \
	  --records $(handoff_records) --output $@

# CHECKS
# Every abstract must read back on the technology LEF alone, with the ports of its timing views.
# Clock-to-output and the clock tree arcs must be ordered FF < TT < SS, and the manifest must
# match the files.
handoff_check_work := $(HANDOFF_DIR)/logs/$(HANDOFF_REVISION)/check

handoff-check: $(HANDOFF_MANIFEST)
	mkdir -p $(handoff_check_work) && cd $(handoff_check_work) && \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/fbd_slice/config.mk \
	  WORK_HOME=$(handoff_check_work) NUM_CORES=$(HANDOFF_THREADS) HANDOFF_REVISION_DIR=$(HANDOFF_DIR)/$(HANDOFF_REVISION) \
	  HANDOFF_LEVELS="$(handoff_levels)" HANDOFF_CORNERS="$(handoff_corners)" \
	  RUN_SCRIPT=$(HANDOFF_ROOT)/flow/scripts/handoff_check.tcl RUN_LOG_NAME_STEM=handoff_check run
	python3 $(HANDOFF_ROOT)/flow/scripts/handoff_check.py --views $(HANDOFF_DIR)/$(HANDOFF_REVISION) \
	  --manifest $(HANDOFF_MANIFEST) $(handoff_levels)
