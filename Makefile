SHELL := /bin/bash
export TMPDIR := /tmp
FLOW_HOME ?= /opt/orfs/flow

LEVELS := fbd_slice fbd_header fbd_top
THREADS ?= 6

.PHONY: all test ci lock bench mutants fourstate gray-check rate-check scan place-slice synth-top early floorplan-check flow signoff \
  flat-timing targets record pictures placed-picture clean eco-signoff release

all: test

include model/vectors.mk
include flow/clock.mk
include flow/handoff.mk
include eco/eco.mk

# CHECKS ON EVERY LANDING
ci:
	@bash .ci/checks

# Sources only: lock, design description and bench at every level
test: vectors-check bench

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

mutants:
	signoff run signoff/fbd_top.toml --only mutants --out build/signoff/fbd_top.mutants

# No control output unknown after reset, from an all-unknown start (Icarus)
fourstate:
	tb/fourstate.sh . build/fourstate

# Gray coding of the crossing FIFOs' pointers, from a checker bound into the top's bench. Sign-off's
# design check refuses a bench that reaches inside the design, so this runs outside it (Verilator).
gray-check:
	tests/gray/gray_check.sh . build/gray

# Throughput of the front-padded case (tests/cases/padded) in the top's bench. The present RTL
# misses its figures, so the run stays out of sign-off's bench, which CI runs. RATE_TREE can point
# at another tree, such as the revision's copy.
RATE_TREE ?= .
RATE_RUN := +case=padded +segment_latency=128 +segment_floor_pixels=8000 +segment_ceiling_gap=128

rate-check:
	tests/rate/rate_check.sh $(RATE_TREE) $(RATE_TREE)/build/rate $(RATE_RUN)

# Scan shift through every chain of the routed partitions and the top. SCAN_TOP_ODB can point the
# top's run at another of its databases, such as its placed 3_place.odb.
SCAN_TOP_ODB ?= build/flow/fbd_top/results/asap7/fbd_top/timing/6_final.odb

scan:
	for level in fbd_slice fbd_header; do \
	  tests/scan/scan_shift.sh $$level || exit 1; \
	done
	tests/scan/scan_shift.sh fbd_top $(SCAN_TOP_ODB)

# Slice through placement, its constraints and taps, and the floorplan targets
SLICE_RESULTS := build/flow/fbd_slice/results/asap7/fbd_slice/base

place-slice:
	$(MAKE) -f flow/Makefile fbd_slice-place NUM_CORES=$(THREADS)

# The top's synthesis keeps the partitions as black boxes and needs none of their views, so CI
# calls it without the views that the flow's own top target builds first.
synth-top:
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/fbd_top/config.mk \
	  WORK_HOME=$(CURDIR)/build/flow/fbd_top NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* *_ASAP7_75t_SL" \
	  $(CURDIR)/build/flow/fbd_top/results/asap7/fbd_top/base/1_2_yosys.v

early:
	signoff run signoff/fbd_slice.toml --early $(SLICE_RESULTS)/3_place.odb \
	  --out build/signoff/fbd_slice.early

floorplan-check:
	$(MAKE) -f flow/Makefile fbd_slice-check NUM_CORES=$(THREADS) ODB=3_place.odb

# FULL FLOW
# The two partitions are built side by side, then the top on their views with the rest of the
# machine. Each run's thread count is fixed, so that it repeats exactly.
TOP_THREADS ?= 12

flow:
	$(MAKE) -j2 -f flow/Makefile fbd_slice fbd_header NUM_CORES=$(THREADS)
	$(MAKE) -f flow/Makefile fbd_top NUM_CORES=$(TOP_THREADS)

# Sign-off of every level and of the revision, then the project's own checks. The partitions are
# built side by side; while the top is built on their views (TOP_THREADS), the partitions' sign-offs,
# their scan runs and the revision's slice (synthesis, ECO stage at ECO_THREADS, sign-off and scan)
# run beside it, since none of them needs the top. Every step runs, and any failure fails the target.
ECO_THREADS ?= 3
signoff:
	mkdir -p build/logs
	$(MAKE) -j2 -f flow/Makefile fbd_slice fbd_header NUM_CORES=$(THREADS)
	status=0; \
	$(MAKE) -f flow/Makefile fbd_top NUM_CORES=$(TOP_THREADS) > build/logs/flow-fbd_top.log 2>&1 & top=$$!; \
	for level in fbd_slice fbd_header; do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level > build/logs/signoff-$$level.log 2>&1 || status=1; \
	  tail -n 1 build/logs/signoff-$$level.log; \
	  tests/scan/scan_shift.sh $$level > build/logs/scan-$$level.log 2>&1 || status=1; \
	done; \
	$(MAKE) eco-synth THREADS=$(ECO_THREADS) > build/logs/eco-slice.log 2>&1 || status=1; \
	$(MAKE) eco-slice THREADS=$(ECO_THREADS) >> build/logs/eco-slice.log 2>&1 || status=1; \
	$(MAKE) eco-slice-signoff > build/logs/signoff-fbd_slice_eco.log 2>&1 || status=1; \
	tail -n 1 build/logs/signoff-fbd_slice_eco.log; \
	$(MAKE) eco-scan > build/logs/scan-fbd_slice_eco.log 2>&1 || status=1; \
	wait $$top || { status=1; tail -n 20 build/logs/flow-fbd_top.log; }; \
	signoff run signoff/fbd_top.toml --out build/signoff/fbd_top || status=1; \
	tests/scan/scan_shift.sh fbd_top $(SCAN_TOP_ODB) || status=1; \
	$(MAKE) fourstate gray-check flat-timing targets clock-report || status=1; \
	$(MAKE) eco-header-signoff || status=1; \
	$(MAKE) eco-top THREADS=$(THREADS) || status=1; \
	$(MAKE) eco-top-signoff || status=1; \
	exit $$status

# The mode-11 revision after the base levels: its synthesis in the patched copy, the ECO stage on
# the routed slice, the slice's sign-off, then the frozen top with the revision's slice views.
eco-signoff:
	$(MAKE) eco-synth THREADS=$(THREADS)
	$(MAKE) eco-slice THREADS=$(THREADS)
	status=0; \
	$(MAKE) eco-slice-signoff || status=1; \
	$(MAKE) eco-header-signoff || status=1; \
	$(MAKE) eco-scan || status=1; \
	$(MAKE) eco-top THREADS=$(THREADS) || status=1; \
	$(MAKE) eco-top-signoff || status=1; \
	exit $$status

# Release bars at every level of both revisions, on the databases that the runs above judged
release:
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --release --out build/signoff/release/$$level || status=1; \
	done; \
	cd $(ECO_TREE) && signoff run signoff/fbd_slice_eco.toml --release --out build/signoff/release/fbd_slice_eco || status=1; \
	signoff run signoff/fbd_top_eco.toml --release -D top_variant=$(ECO_TOP_VARIANT) \
	  --out build/signoff/release/fbd_top_eco || status=1; \
	exit $$status

# Timing across the hierarchy in sta, from each level's sign-off netlist and parasitics
flat-timing:
	flow/scripts/flat_timing.sh build/flat_timing

# Specification targets that sign-off does not measure, on each level's final database
targets:
	for level in $(LEVELS); do $(MAKE) -f flow/Makefile $$level-targets NUM_CORES=$(THREADS) || exit 1; done

# runs/signoff.csv, which sign-off's record check reads, from each level's last full run and the
# revision's, which signs off in its copy of the tree
record:
	python3 flow/scripts/record_figures.py . $(LEVELS) \
	  fbd_slice_eco=$(ECO_TREE)/build/signoff/fbd_slice_eco fbd_top_eco=$(ECO_TREE)/build/signoff/fbd_top_eco

# runs/LEVEL_routed.png, the small layout pictures, from the flow's final picture of each level
# (PICTURES_TOP_VARIANT picks the top's flow variant)
PICTURES_TOP_VARIANT ?= timing
pictures:
	for level in $(LEVELS); do \
	  variant=repair; if [ $$level = fbd_top ]; then variant=$(PICTURES_TOP_VARIANT); fi; \
	  convert build/flow/$$level/reports/asap7/$$level/$$variant/final_all.webp.png -resize 800x -colors 256 \
	    runs/$${level}_routed.png || exit 1; \
	done

# runs/LEVEL_placed.png, the placed level after its clock tree (PICTURE_ODB picks another database)
PICTURE_LEVEL ?= fbd_top
PICTURE_ODB ?= build/flow/$(PICTURE_LEVEL)/results/asap7/$(PICTURE_LEVEL)/base/4_cts.odb

placed-picture:
	mkdir -p build/pictures
	PICTURE_DB=$(PICTURE_ODB) PICTURE_OUT=build/pictures/$(PICTURE_LEVEL)_placed.png PICTURE_RESOLUTION=0.12 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/scripts/layout_picture.tcl
	convert build/pictures/$(PICTURE_LEVEL)_placed.png -resize 1600x -colors 256 runs/$(PICTURE_LEVEL)_placed.png

clean:
	rm -rf build/flow build/signoff build/model
