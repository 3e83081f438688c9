# MODE-11 ECO REVISION
# The base tree stays as it is, so that its databases rebuild unchanged. The revision is the base
# tree copied to build/eco/tree, with the RTL patch applied and the test vectors replaced by the
# revision's own. The copy keeps its own build/ folder from one run to the next.
ECO_TREE := build/eco/tree
ECO_PATCH := eco/mode11.patch
ECO_CASES := eco/cases
ECO_CASES_CHECK_DIR := build/eco/model/cases

.PHONY: eco-tree eco-bench eco-mutants eco-vectors eco-vectors-check eco-synth

eco-tree:
	mkdir -p $(ECO_TREE)
	rsync -a --delete --exclude /build --exclude /.git ./ $(ECO_TREE)/
	patch -p1 --forward --no-backup-if-mismatch -d $(ECO_TREE) < $(ECO_PATCH)
	rsync -a --delete $(ECO_CASES)/ $(ECO_TREE)/tests/cases/

# Lock, design and bench of the slice on the revision, each run checked against the revision's
# model. The copy has no lock folder beside it, so its lock check has nothing to compare; the
# patch leaves signoff/ alone, and the base tree's own run compares the same files.
eco-bench: eco-tree
	cd $(ECO_TREE) && signoff run signoff/fbd_slice.toml --only lock,design,bench \
	  --out build/signoff/fbd_slice.bench

# Mutants only in the modules that the revision changes
eco-mutants: eco-tree
	cd $(ECO_TREE) && signoff run eco/mutants.toml --only mutants --out build/signoff/fbd_slice.mutants

eco-vectors:
	$(VECTOR_PYTHON) model/gen_eco_vectors.py --out $(ECO_CASES) $(VECTOR_CASES)

# Self-check of the model, then a fresh generation that must match the committed vectors
eco-vectors-check:
	$(VECTOR_PYTHON) -m unittest model/test_model.py
	rm -rf $(ECO_CASES_CHECK_DIR)
	$(VECTOR_PYTHON) model/gen_eco_vectors.py --out $(ECO_CASES_CHECK_DIR) $(VECTOR_CASES)
	diff -r $(ECO_CASES) $(ECO_CASES_CHECK_DIR)

# The flow's synthesis of the revision's slice, in the copy's build/flow, where the revision's
# sign-off finds it at the base configuration's files.synth path
eco-synth: eco-tree
	$(MAKE) -C $(ECO_TREE) -f flow/Makefile fbd_slice-synth NUM_CORES=$(THREADS)

# PHYSICAL ECO OF THE SLICE
# flow/scripts/eco_slice.tcl on the routed slice, in the flow variant 'eco': the revision's cones
# copied in from its synthesis, new cells placed and legalized alone, the changed nets routed again,
# then the flow's final report and GDS. The results go to the copy's build/flow, beside its
# synthesis, where signoff/fbd_slice_eco.toml finds them when it runs inside the copy. The three
# paths can point at other databases and netlists.
ECO_SLICE_SOURCE ?= build/flow/fbd_slice/results/asap7/fbd_slice/repair/6_final.odb
ECO_SLICE_NETLIST ?= $(ECO_TREE)/build/flow/fbd_slice/results/asap7/fbd_slice/base/1_2_yosys.v
ECO_SLICE_BUILD ?= $(ECO_TREE)/build/flow
# Routing only the changed nets and their neighbours stopped with DRT-1231 on an untouched pin in
# three runs on two different patches, so every signal net is routed again on its kept guides, as
# in the partitions' post-route repair; no cell of the base revision moves either way.
ECO_REROUTE ?= all
eco_slice = $(MAKE) --no-print-directory -f flow/Makefile fbd_slice-orfs NUM_CORES=$(THREADS) FLOW_VARIANT=eco \
  BUILD=$(abspath $(ECO_SLICE_BUILD)) ECO_SOURCE=$(abspath $(ECO_SLICE_SOURCE)) ECO_NETLIST=$(abspath $(ECO_SLICE_NETLIST)) \
  ECO_REROUTE=$(ECO_REROUTE)

eco-slice: $(ECO_SLICE_SOURCE) $(ECO_SLICE_NETLIST)
	$(eco_slice) TARGET="run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slice.tcl RUN_LOG_NAME_STEM=7_eco"
	$(MAKE) eco-slice-timing
	$(eco_slice) TARGET=do-6_report
	$(eco_slice) TARGET=do-gds

# Setup on the routed patch's extracted wires, by threshold voltage alone. Placement parasitics read
# the copied cones 70 to 80 ps faster than their routing came out.
eco_routed = $(abspath $(ECO_SLICE_BUILD))/fbd_slice/results/asap7/fbd_slice/eco
# Hold is then mended by slower twins of the data buffers on the missing paths (routed_hold_vt.tcl):
# the routed revision's slice read hold at -1.2 ps at FF on scan_in[3] into u_residual/res_moved's
# scan input, behind five SLVT hold buffers, and -1.7 ps at sign-off, so the step aims at 2 ps.
eco-slice-timing:
	$(eco_slice) ROUTED_ODB=$(eco_routed)/7_eco_route.odb ROUTED_SPEF=$(eco_routed)/7_eco_after.spef \
	  TARGET="run RUN_SCRIPT=$(CURDIR)/flow/scripts/routed_slvt.tcl RUN_LOG_NAME_STEM=7_eco_timing"
	cp $(eco_routed)/6_1_fill.odb $(eco_routed)/7_eco_slvt.odb
	$(eco_slice) ROUTED_ODB=$(eco_routed)/7_eco_slvt.odb ROUTED_SPEF=$(eco_routed)/7_eco_after.spef \
	  ROUTED_HOLD_VT_FLOOR=2 TARGET="run RUN_SCRIPT=$(CURDIR)/flow/scripts/routed_hold_vt.tcl RUN_LOG_NAME_STEM=7_eco_hold"

$(ECO_TREE)/build/flow/fbd_slice/results/asap7/fbd_slice/base/1_2_yosys.v:
	$(MAKE) eco-synth

# Scan shift through every chain of the revision's slice, each chain held to the length that the
# ECO stage printed for it (the new flops lengthen one chain)
eco_log = $(ECO_SLICE_BUILD)/fbd_slice/logs/asap7/fbd_slice/eco/7_eco.log
eco-scan:
	lengths=$$(sed -n 's/^ECO scan chain \([0-9]*\): \([0-9]*\) registers$$/+length\1=\2/p' $(eco_log)); \
	  [ -n "$$lengths" ] || { echo "eco-scan: no chain lengths in $(eco_log)"; exit 1; }; \
	  tests/scan/scan_shift.sh fbd_slice $(ECO_SLICE_BUILD)/fbd_slice/results/asap7/fbd_slice/eco/6_final.odb $$lengths

# Sign-off of the revision's slice, inside the copy, on the revision's RTL and vectors
eco-slice-signoff:
	cd $(ECO_TREE) && signoff run signoff/fbd_slice_eco.toml --out build/signoff/fbd_slice_eco

# The header unit is the same layout in both revisions, but the revision's RTL files are part of its
# design, so it is signed off again inside the copy, on the base revision's build folder, which the
# copy's build/flow links to.
eco-header-signoff:
	mkdir -p $(ECO_TREE)/build/flow
	ln -sfn $(CURDIR)/build/flow/fbd_header $(ECO_TREE)/build/flow/fbd_header
	cd $(ECO_TREE) && signoff run signoff/fbd_header.toml --out build/signoff/fbd_header

# FROZEN TOP WITH THE REVISION'S SLICES
# The top's routed database stays as it is. Its flow variant 'eco' in the copy holds that database
# and a GDS merged with the revision's slice, whose views (LEF, Liberty, GDS) are written from the
# ECO's database beside the base header unit's own.
ECO_VIEWS = $(CURDIR)/$(ECO_TREE)/build/views
ECO_TOP_RESULTS = $(ECO_TREE)/build/flow/fbd_top/results/asap7/fbd_top/eco
ECO_TOP_VARIANT ?= timing
TOP_RESULTS = build/flow/fbd_top/results/asap7/fbd_top/$(ECO_TOP_VARIANT)

.PHONY: eco-slice eco-slice-timing eco-scan eco-slice-signoff eco-header-signoff eco-views eco-top eco-top-signoff
eco-views:
	$(MAKE) --no-print-directory -f flow/Makefile $(ECO_VIEWS)/fbd_slice/fbd_slice.lef NUM_CORES=$(THREADS) \
	  BUILD=$(abspath $(ECO_SLICE_BUILD)) VIEW_VARIANT=eco VIEWS=$(ECO_VIEWS)
	mkdir -p $(ECO_VIEWS)
	rsync -a --delete build/views/fbd_header/ $(ECO_VIEWS)/fbd_header/

eco-top: eco-views
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TREE)/build/flow/fbd_top/logs/asap7/fbd_top/eco
	cp $(addprefix $(TOP_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.def 6_final.v) $(ECO_TOP_RESULTS)/
	$(MAKE) --no-print-directory -f flow/Makefile fbd_top-orfs NUM_CORES=$(THREADS) FLOW_VARIANT=eco \
	  BUILD=$(abspath $(ECO_TREE)/build/flow) FBD_VIEWS=$(ECO_VIEWS) TARGET=do-gds

eco-top-signoff:
	cd $(ECO_TREE) && signoff run signoff/fbd_top_eco.toml -D top_variant=$(ECO_TOP_VARIANT) --out build/signoff/fbd_top_eco
