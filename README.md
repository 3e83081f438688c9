# Esens-FBD

Esens-FBD is the compressed-framebuffer tile decompressor of a mobile display processor's layer DMA.
It takes superblock requests and configuration packets from the layer sequencer, reads headers and
payloads of GPU-rendered tiled surfaces over one 256-bit AXI4 read port, and returns decoded
RGBA8888 or RGB101010-A2 pixels on four 64-bit links to the compositor. It is built on ASAP7 with
OpenROAD-flow-scripts as a top level (`fbd_top`) holding one header-unit partition (`fbd_header`) and
four decode-slice partitions (`fbd_slice`), with 20 SRAMs, at a core clock of 1.06 GHz and a fabric
clock of 933 MHz.

![The top level routed: four slices and the header unit along the strip under the power grid, the band's routing along the north edge](runs/fbd_top_routed.png)

*The top level as last routed (870 x 136 um, commit b24d634, on the partitions of commit 1bf3e12,
before its post-route repair): slices 0 and 1, the header unit and slices 2 and 3 along the strip
with 6 um channels, and the band's logic and the return buffer's register files along the north
edge. The partitions routed on the frozen outline are in runs/fbd_slice_routed.png and
runs/fbd_header_routed.png.*

**Status: not signed off.** Both partitions are rebuilt on the frozen outline with the post-route
repair stage as the last stage of their build (runs/partitions-frozen-outline.rst, commit 1bf3e12),
and each full `signoff run` gives SIGNOFF PASS: `fbd_slice` and `fbd_header`, 29 checks passed
each. Their scan shift passes through every chain. Of our own targets, the slice stands at 47.0%
utilization against 46%, and two of the header unit's SRAM clock leads are 38.2 and 39.8 ps
against 40. The top is rebuilt on their views (runs/top-build-frozen-outline.rst, commit b24d634,
870 x 136 um) and routed with no violation; its post-route repair, routing only the changed nets,
stopped with DRT-1231 after two hours of detailed routing, so the top's figures below come from
its routed database before repair, and the repair now routes every net again (not yet run). On
that database the full sign-off (this session) passes routing, LVS, equivalence, the gate-level
bench, crossings, constraints and power, and leaves open hold (-31.9 ps at FF on 143 return-bus
endpoints), slew at hold-buffer inputs (527.5 ps on 297 pins), one late port register (53.3 ps
against 47.2) and clock slew at TT (97.0 ps on 52 pins, leaf nets whose loads stand up to 150 um
from their driver), and static IR drop (2.58% and 2.78% against 2%); setup is met everywhere.
The flat skew between partitions is now 28.6 ps at SS and 22.5 ps at FF against 30, and every
scan chain of the top shifts. A clock stage that splits the far leaf nets after routing did not
converge in routing and is off (runs/top-clock-leaves.rst). The mode-11 revision is routed and
signed off in its copy with every check but slack passing (setup -63.7 ps, hold -7.8 ps;
runs/eco-slice-trial.rst). `make handoff` wrote the views of both revisions, the top's from its
database before repair.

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
figures are from the top of commit b24d634, built on those partitions and routed, before its
post-route repair, whose routing stopped (runs/top-build-frozen-outline.rst). SRAM paths rest on
the typical-only SRAM Liberty with a 10% derate, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 943.4 ps at SS with OCV | setup +11.7 ps, hold +3.5 ps at FF | slice repaired, commit 1bf3e12 |
| core clock, header unit | 943.4 ps at SS with OCV | setup +6.1 ps, hold +6.1 ps at FF | header unit repaired, commit 1bf3e12 |
| core and fabric clocks, top | 943.4 ps and 1071.8 ps | setup +10.8 ps; hold -31.9 ps at FF (143 endpoints) and -7.4 ps at TT (1), before repair | top routed, commit b24d634 |
| flat timing across the hierarchy | as above | func setup -52.8 ps at SS on input ports (the flat run counts port budgets from the mean over every register), hold -33.3 ps at FF from the link reset leaves into slices 1 and 3; shift setup +518.5 ps | `make flat-timing`, top routed, commit b24d634, before repair |
| flat skew between partitions | 30 ps | 28.6 ps at SS, 22.5 ps at FF | `make clock-report CLOCK_TOP_VARIANT=base`, top routed, commit b24d634 |
| SRAM clock leads | 40 to 60 ps (plan) | slice 47.4 to 48.4 ps; header unit 38.2 to 40.9 ps; top 45.3 to 60.4 ps | `make clock-report` (partitions commit 1bf3e12, top commit b24d634) |
| throughput | 8000 pixels per kilocycle, 128-cycle superblocks | workload 8000 and 128; surface at exactly 27 bits a pixel 8000 and 128 | bench, `+case=workload` and `+case=exact27`, commit 57819b0 |
| latency tolerance | 128 fabric cycles of memory latency (plan) | 8000/128 up to 160 fabric cycles, with the slice's port register | runs/bench-throughput.rst |
| header-hit latency | 11 core cycles | 9 edges, held by RTL assertions in every bench run | bench |
| scan shift clock | 10 ns | shift setup and hold met in the partitions' shift mode | partitions repaired, commit 1bf3e12 |
| uncertainty | 30 ps setup, 8 ps hold | in every SDC; sign-off's sdc check passes in both partitions | partitions repaired |
| SLVT share | at most 28% | slice 1.8%, header unit 9.9%, top 1.9% | `make targets` (top before repair) |
| utilization, slice | 46% | 47.0% (miss) | `make -f flow/Makefile fbd_slice-check`, repaired, commit 1bf3e12 |
| utilization, header unit | 52% | 51.6% | `make -f flow/Makefile fbd_header-check`, repaired, commit 1bf3e12 |
| outline | slice 15,440 to 15,472 um2, header unit 15,256 to 15,288, top 118,200 to 118,440 | 15,456, 15,272 and 118,320 um2 (870 x 136 um) | sign-off goals |
| global-route overflow | 0 in every partition | 0 in both partitions and at the top | `make targets`; runs/top-build-frozen-outline.rst |
| SRAM pins on track | every pin | slice 797 of 797, header unit 1030 of 1030, top 832 of 832 | `make targets` |
| channels | at most 10 um | 5.98 to 6.00 um | `make targets`, top commit b24d634 |
| routing layers | M2 to M6 in partitions, M7 top | M6 in both partitions, M7 at the top | every level routed |
| static IR drop | 3% (2% top, 1% partitions) | partitions pass sign-off's ir; top 2.58% on VDD and 2.78% on VSS with each register file at 7.5 mW (sign-off), 1.34% and 1.37% at the specification's 2 mW (our own report, which agrees with sign-off on VSS and reads lower on VDD) | sign-off; flow/scripts/top_ir_report.tcl, top routed, commit b24d634 |
| DRC, LVS | no class of error beyond a stock block's | every level passes | sign-off, top routed, commit b24d634 |
| size, slice | about 22,000 cells | 33,304 after synthesis | slice repaired |
| size, header unit | about 19,000 cells | 25,252 after synthesis | header unit repaired |
| size, top's own logic | about 10,000 cells | 17,060 with the four register files | top placement record |
| bench coverage | 90% of lines and branches | passes at every level | sign-off at each level |
| mutants | 85% of 30, 70% of 20 in control | top 28 of 30 and 20 of 20; survivors shown unobservable and unreachable | runs/bench-assertions.rst |
| scan chains | four a partition | all 26 of the top shift clean; the revision's slice too | `make scan`, `make eco-scan` (top commit b24d634) |

## Using the repository

| command | what it does |
|---|---|
| `make test` | model self-check and vector check, then lock, design and bench at every level |
| `make ci` | what CI runs on every landing (`.ci/run`): the above, the Gray check, mutants, the mode-11 revision's vectors, bench and mutants, the slice through placement, the early sign-off of every level and the floorplan check |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make -f flow/Makefile fbd_slice` | one level through the flow to its post-route repair stage (`fbd_header`, `fbd_top` likewise; `-synth`, `-place`, `-report`, `-check` for parts; `TOP_CLOCK_STAGE=1` puts the top's post-route clock stage ahead of its repair) |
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

The test command is `make ci`; a clean clone of commit bc18ffb ran `.ci/run` with an empty HOME in 15 minutes (17 checks passed) on the 15-core build machine, beside a sign-off run of the revision's top (commit 8e8368e: 19 minutes beside the top's twelve-thread routing run and a three-thread ECO run).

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

- The top of commit b24d634 is routed with no violation, and its full sign-off before repair
  passes routing, DRC, LVS, placement, the function checks and the constraint checks. Open: hold
  -31.9 ps at FF on 143 return-bus endpoints and -7.4 ps at TT, slew up to 527.5 ps on 297
  hold-buffer inputs, one port register 53.3 ps after the mean against 47.2, clock slew at TT up
  to 97.0 ps on 52 pins of leaf nets whose loads stand up to 150 um from their driver, and static
  IR drop. The post-route repair that mends hold and slew stopped in routing the changed nets with
  DRT-1231 after two hours; it now routes every net again, which was not run. The clock stage that
  splits the far leaf nets after routing did not converge (runs/top-clock-leaves.rst); the split
  belongs at the tree stage of the next build.
- Flat timing misses setup by 52.8 ps at SS on input-port paths that the top's own sign-off meets,
  because the flat run counts port budgets from the mean over every register of the flat design;
  and hold by 33.3 ps at FF from the link reset leaves into slices 1 and 3.
- The top's register-file clock leads are 45.3 to 60.4 ps at SS, one 0.4 ps over the plan's 60.
- Slice utilization 47.0% against 46%: hold buffers take 283 um2, most of them on the
  header-message inputs (10% input hold floor with a 10 ps hold margin) and on the payload
  buffer's read data (the SRAM clock lead), and the return-bus register added about 85 um2.
- Header unit SRAM clock leads of 38.2 and 39.8 ps at SS against 40 (the tree aims at 52 to 60).
- Static IR drop at the top: 2.58% on VDD and 2.78% on VSS against 2%, at cells beside the
  register files. Sign-off counts each register file at 7.5 mW (its Liberty power on the workload
  plus the 2 mW that the locked limits add), where the specification asks for 2 mW; our own
  report gives 1.34% and 1.37% at 2 mW, but reads lower than sign-off on VDD at the same power, so
  it does not show a pass.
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
  eco-scan` shifts every chain of the revision at those lengths (SCAN SHIFT PASS). The revision's
  top (the base top's database before repair, with the revision's slice views; `make eco-top
  ECO_TOP_VARIANT=base`, `make eco-top-signoff ECO_TOP_VARIANT=base`) passes 23 checks, DRC and
  LVS among them, and fails the base top's open items and two of its own: the frozen check cannot
  read the base top's DEF (OpenROAD's reader stops on the partial placement blockage beside the
  register files), and the levels check finds the revision's slice failing and the header unit
  signed off before the patch. That run was made before the top's pending rows were widened to
  the revision's top, so it reads FAIL where the committed rows list those items as open.
- `make signoff` from a clean checkout has not been run on the frozen outline; from the stage times
  it would take seven hours or more, over the five-hour target.
- `make handoff` wrote the views of both revisions (runs/handoff-manifest-base.csv and
  runs/handoff-manifest-eco.csv, 33 files each), the top's from its database before repair
  (`HANDOFF_VARIANT_fbd_top=base`). Release 1.0 is not made: `signoff run --release` needs every
  check passed at every level.
- Cell counts are over the estimates (see runs/synthesis-sizes.rst); the outlines are sized from
  the measured areas, and `PIXELS_PER_CYCLE` stays 2.
