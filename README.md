# Esens-FBD

Esens-FBD is the compressed-framebuffer tile decompressor of a mobile display processor's layer DMA.
It takes superblock requests and configuration packets from the layer sequencer, reads headers and
payloads of GPU-rendered tiled surfaces over one 256-bit AXI4 read port, and returns decoded
RGBA8888 or RGB101010-A2 pixels on four 64-bit links to the compositor. It is built on ASAP7 with
OpenROAD-flow-scripts as a top level (`fbd_top`) holding one header-unit partition (`fbd_header`) and
four decode-slice partitions (`fbd_slice`), with 20 SRAMs, at a core clock of 1.06 GHz and a fabric
clock of 933 MHz.

![The top level routed: four slices and the header unit along the strip under the power grid, the band's routing along the north edge](runs/fbd_top_routed.png)

*The top level as last routed (840 x 136 um, commit 46b5971, on the partitions of commit 2822e54):
slices 0 and 1, the header unit and slices 2 and 3 along the strip with 6 um channels, and the
band's logic and the return buffer's register files along the north edge. The partitions routed
on the frozen outline are in runs/fbd_slice_routed.png and runs/fbd_header_routed.png.*

**Status: not signed off.** Both partitions are rebuilt on the frozen outline with the post-route
repair stage as the last stage of their build (runs/partitions-frozen-outline.rst, commit 1bf3e12),
and each full `signoff run` gives SIGNOFF PASS: `fbd_slice` and `fbd_header`, 29 checks passed
each. Their scan shift passes through every chain. Of our own targets, the slice stands at 47.0%
utilization against 46%, and two of the header unit's SRAM clock leads are 38.2 and 39.8 ps
against 40. The top was rebuilt on their views (runs/top-build-frozen-outline.rst, commit b24d634)
with the register files in one column under a placement density cap, the reset leaves beside the
pins they serve, and the partitions' clock branches matched from a common point: at global route
it meets setup (+0.4 ps) and misses hold at one endpoint by 1.0 ps, with no overflow, where the
previous trial stood at -925.6 ps. Its detailed routing then ended with no violation, and
sign-off's routing, slack, clock and electrical checks on that database before its post-route
repair give: routing clean, setup met everywhere (+10.8 ps), hold -7.4 ps at TT and -31.9 ps at FF
(143 endpoints into slices 0 and 2), slew up to 527.5 ps at hold-buffer inputs, port skew 53.3 ps
and clock slew 97.0 ps at one synchronizer. The top's repair stage, full sign-off, flat timing and
flat skew were not run in this session, so the full top figures below still stand on the build of
commit 46b5971. The mode-11 revision's RTL, model, vectors and bench are done and pass. Its ECO stage
now patches the changed signals in place (465 gates and 2 flops against 757 allowed, where whole
cones took 957) and routes every net again, since routing only the changed nets stops with
DRT-1231; its first routed result missed setup by 309.2 ps, and the run with timing repair of the
new logic (-56.2 ps on placement parasitics) did not finish routing (runs/eco-slice-trial.rst).
`make handoff` writes every level's views.

## RTL freeze

The RTL was frozen with the outline (runs/rtl-freeze.rst): slices 168 x 92 um, header unit
166 x 92 um, 6 um channels and the 40 um band, for a strip of 870 x 136 um (118,320 um2, 6.40:1).
Three changes were made after the freeze and before the rebuild on that outline, because a surface
at exactly 27 bits a pixel missed the throughput figures: a late-install re-lookup in the header
unit, a start rule for a slice that has run dry, and the slice's return-bus port register (commit
57819b0, runs/rtl-freeze.rst). Later changes go through the ECO flow.

## Targets and results

Partition figures are from full `signoff run`s of the repaired databases of commit 1bf3e12 (setup at
SS with 5% OCV and 30 ps uncertainty, hold at each corner, extracted parasitics). Top and flat
figures are from the top of commit 46b5971, built on the partitions of commit 2822e54, and are
superseded once the top is rebuilt. SRAM paths rest on the typical-only SRAM Liberty with a 10%
derate, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 943.4 ps at SS with OCV | setup +11.7 ps, hold +3.5 ps at FF | slice repaired, commit 1bf3e12 |
| core clock, header unit | 943.4 ps at SS with OCV | setup +6.1 ps, hold +6.1 ps at FF | header unit repaired, commit 1bf3e12 |
| core and fabric clocks, top | 943.4 ps and 1071.8 ps | setup -17.5 ps (16 endpoints); hold -47.1 ps at SS and -29.8 ps at FF (469 endpoints) | top routed, commit 46b5971 |
| flat timing across the hierarchy | as above | func setup -84.3 ps at SS, hold -26.6 ps at FF; shift setup +556.4 ps, hold -26.6 ps | `make flat-timing`, top routed, commit 46b5971 (shift as of commit a1197c4) |
| flat skew between partitions | 30 ps | 41.5 ps at SS, 84.9 ps at FF | `make clock-report`, top routed, commit 46b5971 |
| SRAM clock leads | 40 to 60 ps (plan) | slice 47.4 to 48.4 ps; header unit 38.2 to 40.9 ps; top 4.5 to 79.5 ps | `make clock-report` (partitions commit 1bf3e12, top commit 46b5971) |
| throughput | 8000 pixels per kilocycle, 128-cycle superblocks | workload 8000 and 128; surface at exactly 27 bits a pixel 8000 and 128 | bench, `+case=workload` and `+case=exact27`, commit 57819b0 |
| latency tolerance | 128 fabric cycles of memory latency (plan) | 8000/128 up to 160 fabric cycles, with the slice's port register | runs/bench-throughput.rst |
| header-hit latency | 11 core cycles | 9 edges, held by RTL assertions in every bench run | bench |
| scan shift clock | 10 ns | shift setup and hold met in the partitions' shift mode | partitions repaired, commit 1bf3e12 |
| uncertainty | 30 ps setup, 8 ps hold | in every SDC; sign-off's sdc check passes in both partitions | partitions repaired |
| SLVT share | at most 28% | slice 1.8%, header unit 9.9%, top 0.7% | `make targets` |
| utilization, slice | 46% | 47.0% (miss) | `make -f flow/Makefile fbd_slice-check`, repaired, commit 1bf3e12 |
| utilization, header unit | 52% | 51.6% | `make -f flow/Makefile fbd_header-check`, repaired, commit 1bf3e12 |
| outline | slice 15,440 to 15,472 um2, header unit 15,256 to 15,288, top 118,200 to 118,440 | 15,456 and 15,272 um2; top 870 x 136 um in the build of commit b24d634, through global route (the routed top is still 840 x 136) | sign-off goals; top build |
| global-route overflow | 0 in every partition | 0 in both partitions and in the top build of commit b24d634 | `make targets`; runs/top-build-frozen-outline.rst |
| SRAM pins on track | every pin | slice 797 of 797, header unit 1030 of 1030, top 832 of 832 | `make targets` |
| channels | at most 10 um | 6 um | top trial |
| routing layers | M2 to M6 in partitions, M7 top | M6 in both partitions, M7 at the top | every level routed |
| static IR drop | 3% (2% top, 1% partitions) | partitions pass sign-off's ir; top 10.9% on the routed grid of commit 46b5971, 2.79% at the worst register file and 3.13% at the worst cell with the new grid on that placement | sign-off; runs/top-power-grid.rst |
| DRC, LVS | no class of error beyond a stock block's | both partitions pass; top LVS passes, DRC has 2 M4.S.1 markers at one strap (cause fixed in the grid, not yet routed) | every level routed |
| size, slice | about 22,000 cells | 33,304 after synthesis | slice repaired |
| size, header unit | about 19,000 cells | 25,252 after synthesis | header unit repaired |
| size, top's own logic | about 10,000 cells | 17,060 with the four register files | top placement record |
| bench coverage | 90% of lines and branches | passes at every level | sign-off at each level |
| mutants | 85% of 30, 70% of 20 in control | top 28 of 30 and 20 of 20; survivors shown unobservable and unreachable | runs/bench-assertions.rst |
| scan chains | four a partition | all 26 of the top shift clean (commit 46b5971) | `make scan` |

## Using the repository

| command | what it does |
|---|---|
| `make test` | model self-check and vector check, then lock, design and bench at every level |
| `make ci` | what CI runs on every landing (`.ci/run`): the above, the Gray check, mutants, the mode-11 revision's vectors, bench and mutants, the slice through placement, the early sign-off of every level and the floorplan check |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make -f flow/Makefile fbd_slice` | one level through the flow to its post-route repair stage (`fbd_header`, `fbd_top` likewise; `-synth`, `-place`, `-report`, `-check` for parts) |
| `make -f flow/Makefile fbd_slice-targets` | the specification targets that sign-off does not measure, on a level's repaired database (SLVT share, overflow, SRAM pins on track, clock figures; outline and channels at the top) |
| `make clock-report` | insertion, skew and SRAM clock leads of every level at SS and FF, and the flat skew between partitions |
| `make flat-timing` | setup at SS and hold at FF across the whole hierarchy in sta, both modes, from each level's sign-off netlist and SPEF |
| `make scan` | scan shift through every chain of the routed partitions and of the top (`SCAN_TOP_ODB` picks another top database) |
| `make gray-check` | the crossing FIFOs' Gray pointers, checked in the top's bench outside sign-off |
| `make eco-tree`, `eco-bench`, `eco-slice` | the mode-11 revision: the patched copy, its bench, and the ECO stage on the routed slice |
| `make eco-signoff` | the revision after the base levels: its synthesis, the ECO stage, the slice's sign-off and scan shift (`make eco-scan`), the frozen top with the revision's slices and its sign-off |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of every level, with a manifest (`HANDOFF_REVISION=eco` for the revision) |
| `make record`, `make pictures` | runs/signoff.csv from each level's last full sign-off run, and the routed pictures in runs/ |
| `make signoff` | every level through the flow (the partitions side by side), a full `signoff run` of each, then the scan, four-state and Gray simulations, flat timing, the targets and the clock report, then `make eco-signoff` |

The flow's rules go by file dates. Before it makes anything, `flow/scripts/source_dates.sh` gives
every committed, unchanged file the date of the last commit that changed it, so a fresh checkout
redoes a stage only where an input's content changed since the stage was made.

The test command is `make ci`; a clean clone of commit 8e8368e ran it in 19 minutes (17 checks passed) on the 15-core build machine, beside the top's twelve-thread routing run and a three-thread ECO run (commit c533312: 12 minutes beside one six-thread routing run).

Tools the project needs, all as installed on the build machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, OpenROAD and OpenSTA, KLayout, and Python 3.11.
`.ci/run` installs the Debian packages it uses beyond them (make, python3, rsync, patch).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `fbd_pkg.sv` holds sizes and partition messages |
| `tb/` | the self-checking bench `fbd_tb` and our macro simulation models |
| `model/` | reference decoder, encoder and vector generators (`make vectors`, `make eco-vectors`) |
| `tests/` | generated test vectors (`cases/`), the scan shift and the Gray check |
| `eco/` | the mode-11 revision: RTL patch, its vectors and make targets |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration by level and our Tcl hooks (floorplan, macros, pins, power grid, clocks, scan, repair, ECO, hand-off) |
| `designs/`, `signoff/` | sign-off configuration by level, with the locked limits |
| `doc/` | specification, interface, integration notes, design review and hand-off notes |
| `runs/` | run table and records |

## Open items

Each miss also stands in signoff/pending with its figure.

- The top rebuilt on the repaired partitions (commit b24d634) is routed with no violation; before
  its post-route repair, sign-off gives setup met, hold -31.9 ps at FF on 143 endpoints and -7.4 ps
  at TT, slew up to 527.5 ps on 297 pins, port skew 53.3 ps against 47.2 and clock slew 97.0 ps on
  52 pins (runs/top-build-frozen-outline.rst). Its repair stage and full sign-off are not done. The last routed top
  (commit 46b5971, 840 x 136 um) misses setup by 17.5 ps and hold by up to 47.1 ps, slew on 127
  pins, port-register skew and clock slew, static IR drop and one M4 spacing rule; flat timing
  misses setup by 84.3 ps and hold by 26.6 ps, and the flat skew between partitions is 41.5 ps at
  SS and 84.9 ps at FF.
- The top's register files' clock leads at the tree of this build: 45.7 to 55.9 ps from clk_core,
  61.4 to 67.4 ps from clk_fabric against the planned 40 to 60 (the tree keeps up to 8 ps over the
  range rather than add a 15 ps stage); to be measured again after routing.
- Slice utilization 47.0% against 46%: hold buffers take 283 um2, most of them on the
  header-message inputs (10% input hold floor with a 10 ps hold margin) and on the payload
  buffer's read data (the SRAM clock lead), and the return-bus register added about 85 um2.
- Header unit SRAM clock leads of 38.2 and 39.8 ps at SS against 40 (the tree aims at 52 to 60).
- Static IR drop at the top: with the new grid on the old placement, sign-off reads 2.79% at the
  worst register file and 3.13% at the worst cell against 2%. Sign-off counts each register file
  at 7.5 mW (its Liberty power on the workload plus the 2 mW that the locked limits add), where the
  specification asks for 2 mW; at 2 mW our own report gives 1.71%.
- The top's Liberty view from `make handoff` has clock-tree arcs whose minimum exceeds the maximum;
  doc/handoff.rst gives the measured insertion instead.
- Sign-off's design check refuses a bench that reaches inside the design, so the Gray coding of
  the crossing FIFOs' pointers is checked by our own `make gray-check` rather than in the judged
  bench.
- Crossings inside the return buffer's register files, which are written on `clk_fabric` and read
  on `clk_core`, are not searched by sign-off, because its crossing search stops at a macro's pins;
  the return buffer reads a word only behind the synchronized write pointer.
- The mode-11 ECO (runs/eco-slice-trial.rst): 465 gates and 2 flops (488 cells with its timing
  repair) against 757 allowed, routed with no violation. The revision's sign-off passes 27 checks,
  equivalence, the frozen check, routing, DRC, LVS, clocks, electrical and IR among them, and
  fails slack: setup -63.7 ps at SS on 42 endpoints in the request stage (copied cones behind late
  old nets) and hold -7.8 ps at FF at the new flop's scan input, which the stage does not repair.
  Routing only the changed nets stops with DRT-1231 on an untouched pin, so every signal net is
  routed again, which the requirement's incremental routing does not allow. The stage's chain
  print gives 1,064, 1,064, 1,066 and 1,064 registers (both new flops in chain 2), and `make
  eco-scan` shifts every chain of the revision at those lengths (SCAN SHIFT PASS).
- `make signoff` from a clean checkout has not been run on the frozen outline; from the stage times
  it would take seven hours or more, over the five-hour target.
- Release 1.0 and the hand-off of the revision are not made.
- Cell counts are over the estimates (see runs/synthesis-sizes.rst); the outlines are sized from
  the measured areas, and `PIXELS_PER_CYCLE` stays 2.
