# Esens-FBD

Esens-FBD is the compressed-framebuffer tile decompressor of a mobile display processor's layer DMA.
It takes superblock requests and configuration packets from the layer sequencer, reads headers and
payloads of GPU-rendered tiled surfaces over one 256-bit AXI4 read port, and returns decoded
RGBA8888 or RGB101010-A2 pixels on four 64-bit links to the compositor. It is built on ASAP7 with
OpenROAD-flow-scripts as a top level (`fbd_top`) holding one header-unit partition (`fbd_header`) and
four decode-slice partitions (`fbd_slice`), with 20 SRAMs, at a core clock of 1.06 GHz and a fabric
clock of 933 MHz.

![The top level routed: four slices and the header unit along the strip under the power grid, the band's routing along the north edge](runs/fbd_top_routed.png)

*The top level as now built (870 x 136 um, on the rebuilt partitions, flow of commit 3d5b8f6):
slices 0 and 1, the header unit and slices 2 and 3 along the strip with 6 um channels, and the
band's logic and the return buffer's register files along the north edge. The partitions as now
built are in runs/fbd_slice_routed.png and runs/fbd_header_routed.png.*

**Status: not signed off.** Both partitions were built again (runs/partitions-rebuild.rst): the
slice from the flow that stitches its scan chains by clock leaf after the tree (commit fe010ea), the
header unit from the flow that also splits its longest clock leaves at the tree (commit 131d390),
each ending in the post-route repair stage. Each full `signoff run` gives SIGNOFF PASS (29 checks):
slice setup +6.9 ps and hold +6.5 ps at 45.5% utilization, header unit +11.2 ps and +6.6 ps with its
SRAM clock leads at 43.9 to 50.9 ps. The mode-11 revision's slice, made by the scripted ECO on the
new slice, gives SIGNOFF PASS too (491 cells added against 693 allowed, setup +4.3 ps, hold +5.9
ps). The top is now built on those partitions' views, from the flow of commit 3d5b8f6
(runs/top-column-registers.rst): the register files' read and write registers are held at their
pins through placement, so its global route cleared in 2 min 10 s where the build before it
detoured the return bus round the register-file column, and detailed routing ended with no
violation. Its full sign-off gives SIGNOFF FAIL with setup and hold met at every corner (slack
passes), DRC, LVS, static IR drop, routing, equivalence, the gate-level bench and power passing,
and three items left: one port register of the core clock 62.0 ps after the port registers' mean
at SS (47.2 allowed), clock slew of 68.7 ps at TT on two registers that the tree stage moved to an
earlier clock net 50 um away (60 allowed), and one partition pin at 320.9 ps of slew (320
allowed). Flat skew between the partitions is 13.4 ps at SS and 19.1 ps at FF against 30 ps. The
revision's top (the same database with the revision's slice views) fails the same clock items and
misses hold by 0.3 ps on one path into slice 1. The top built before, on the previous partitions
(commit 3647c84), is kept in runs/top-rebuild-grid.rst. Release 1.0 (doc/release-1.0.rst) went out
with an earlier top and its items open.

## RTL freeze

The RTL was frozen with the outline (runs/rtl-freeze.rst): slices 168 x 92 um, header unit
166 x 92 um, 6 um channels and the 40 um band, for a strip of 870 x 136 um (118,320 um2, 6.40:1).
Three changes were made after the freeze and before the rebuild on that outline, because a surface
at exactly 27 bits a pixel missed the throughput figures: a late-install re-lookup in the header
unit, a start rule for a slice that has run dry, and the slice's return-bus port register (commit
57819b0, runs/rtl-freeze.rst). Later changes go through the ECO flow.

## Targets and results

Partition figures are from full `signoff run`s of the repaired databases of the partitions' rebuild
(slice from the flow of commit fe010ea, header unit of commit 131d390, revision's slice of commit
6defb92; setup at SS with 5% OCV and 30 ps uncertainty, hold at each corner, extracted parasitics;
runs/partitions-rebuild.rst). Top and flat figures are from the top's last stage (flow variant
`timing`) built on those partitions from the flow of commit 3d5b8f6 (runs/top-column-registers.rst),
except where a row names the previous top (commit 3647c84, runs/top-rebuild-grid.rst). SRAM paths
rest on the typical-only SRAM Liberty with a 10% derate, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 943.4 ps at SS with OCV | setup +6.9 ps, hold +6.5 ps | slice repaired, flow of commit fe010ea |
| core clock, header unit | 943.4 ps at SS with OCV | setup +11.2 ps, hold +6.6 ps | header unit repaired, commit 131d390 |
| core and fabric clocks, top | 943.4 ps and 1071.8 ps | setup +10.2 ps, hold +2.9 ps; the revision's top misses hold by 0.3 ps on one path | sign-off, top timing variant, flow of commit 3d5b8f6 |
| core clock, mode-11 revision's slice | 943.4 ps at SS with OCV | setup +4.3 ps, hold +5.9 ps | revision's slice, commit 6defb92 |
| flat timing across the hierarchy | as above | setup +10.2 ps at SS (func), +519.9 ps (shift); hold +0.3 ps at FF in both modes | `make flat-timing`, top timing variant, flow of commit 3d5b8f6 |
| flat skew between partitions | 30 ps | 13.4 ps at SS, 19.1 ps at FF | `make clock-report`, top timing variant, flow of commit 3d5b8f6 |
| SRAM clock leads | 40 to 60 ps (plan) | slice 45.4 to 47.9 ps; header unit 43.9 to 50.9 ps; top write clocks 43.4 to 46.5 ps, read clocks 41.2, 61.4, 5.8 and 23.8 ps (miss, see open items) | `make clock-report`, on the rebuilt partitions and the top of flow commit 3d5b8f6 |
| throughput | 8000 pixels per kilocycle, 128-cycle superblocks | workload 8000 and 128; surface at exactly 27 bits a pixel 8000 and 128 | bench, `+case=workload` and `+case=exact27`, commit 57819b0 |
| latency tolerance | 128 fabric cycles of memory latency (plan) | 8000/128 up to 160 fabric cycles, with the slice's port register | runs/bench-throughput.rst |
| header-hit latency | 11 core cycles | 9 edges, held by RTL assertions in every bench run | bench |
| scan shift clock | 10 ns | shift setup and hold met in the partitions' shift mode | rebuilt partitions, sign-off |
| uncertainty | 30 ps setup, 8 ps hold | in every SDC; sign-off's sdc check passes in both partitions | partitions repaired |
| SLVT share | at most 28% | slice 2.8%, header unit 10.2%, top 1.5%, revision's slice 3.9% | `make targets`; the ECO's timing step |
| utilization, slice | 46% | 45.5% | `make -f flow/Makefile fbd_slice-check`, repaired, flow of commit fe010ea |
| utilization, header unit | 52% | 51.6% | `make -f flow/Makefile fbd_header-check`, repaired, commit 131d390 |
| outline | slice 15,440 to 15,472 um2, header unit 15,256 to 15,288, top 118,200 to 118,440 | 15,456, 15,272 and 118,320 um2 (870 x 136 um) | sign-off goals |
| global-route overflow | 0 in every partition | 0 in both partitions and at the top (cleared in 2 min 10 s) | `make targets`; runs/top-column-registers.rst |
| SRAM pins on track | every pin | slice 797 of 797, header unit 1030 of 1030, top 832 of 832 | `make targets` |
| channels | at most 10 um | 5.98 to 6.00 um | `make -f flow/Makefile fbd_top-targets` |
| routing layers | M2 to M6 in partitions, M7 top | M6 in both partitions, M7 at the top | every level routed |
| static IR drop | 3% (2% top, 1% partitions) | partitions pass sign-off's ir; top 1.968% (13.8 mV) with each register file at 7.5 mW | sign-off, top of flow commit 3d5b8f6; grid trials in runs/top-power-grid.rst |
| DRC, LVS | no class of error beyond a stock block's | every level passes, both revisions | sign-off, top of flow commit 3d5b8f6 |
| ECO disturbance | under 2% of the slice's instances | 491 cells added, 0 moved (1.40%) | revision's slice, commit 6defb92 |
| size, slice | about 22,000 cells | 33,304 after synthesis | slice repaired |
| size, header unit | about 19,000 cells | 25,252 after synthesis | header unit repaired |
| size, top's own logic | about 10,000 cells | 17,060 with the four register files | top placement record |
| bench coverage | 90% of lines and branches | passes at every level | sign-off at each level |
| mutants | 85% of 30, 70% of 20 in control | top 28 of 30 and 20 of 20; survivors shown unobservable and unreachable | runs/bench-assertions.rst |
| scan chains | four a partition | all 26 of the top shift clean; both rebuilt partitions and the revision's slice too | `make scan` (top of flow commit 3d5b8f6), `tests/scan/scan_shift.sh` per partition, `make eco-scan` |

## Using the repository

| command | what it does |
|---|---|
| `make test` | model self-check and vector check, then lock, design and bench at every level |
| `make ci` | what CI runs on every landing (`.ci/run`): the above, the Gray check, mutants, the mode-11 revision's vectors, bench and mutants, the slice through placement, the early sign-off of every level and the floorplan check |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make -f flow/Makefile fbd_slice` | one level through the flow to its post-route repair stage (`fbd_header` likewise; `fbd_top` on to its SLVT step on the routed wires, straight from its route (`TOP_CLOSURE=1` puts the closure stage ahead of it, `TOP_REPAIR=1` the post-route repair); `-synth`, `-place`, `-report`, `-check` for parts; `TOP_CLOCK_STAGE=1` puts the top's post-route clock stage ahead of its repair) |
| `make -f flow/Makefile fbd_slice-targets` | the specification targets that sign-off does not measure, on a level's final database (SLVT share, overflow, SRAM pins on track, clock figures; outline and channels at the top) |
| `make clock-report` | insertion, skew and SRAM clock leads of every level at SS and FF, and the flat skew between partitions |
| `make -f flow/Makefile fbd_top-spread` | the clock's arrival over a level's own registers at SS on its tree stage's database (`SPREAD_ODB`, `FLOW_VARIANT` pick another), with the earliest and latest clock nets: the port budgets count from its mean |
| `make flat-timing` | setup at SS and hold at SS and FF across the whole hierarchy in sta, both modes, from each level's sign-off netlist and SPEF |
| `make scan` | scan shift through every chain of the routed partitions and of the top (`SCAN_TOP_ODB` picks another top database) |
| `make gray-check` | the crossing FIFOs' Gray pointers, checked in the top's bench outside sign-off |
| `make eco-tree`, `eco-bench`, `eco-slice` | the mode-11 revision: the patched copy, its bench, and the ECO stage on the routed slice |
| `make eco-signoff` | the revision after the base levels: its synthesis, the ECO stage with its timing step on the routed wires, the slice's sign-off and scan shift (`make eco-scan`), the header unit's sign-off inside the revision's copy, the frozen top with the revision's slices and its sign-off |
| `make release` | `signoff run --release` at every level of both revisions, into build/signoff/release/ |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of every level, with a manifest (`HANDOFF_REVISION=eco` for the revision) |
| `make record`, `make pictures` | runs/signoff.csv from each level's last full sign-off run, and the routed pictures in runs/ |
| `make signoff` | the partitions through the flow side by side; then the top's flow (`TOP_THREADS`) while the partitions' sign-offs and scan runs and the revision's slice (synthesis, ECO stage at `ECO_THREADS`, sign-off, scan) run beside it; then the top's sign-off and scan, the four-state and Gray simulations, flat timing, the targets, the clock report, and the revision's header unit and frozen top with their sign-offs; logs in build/logs/ |

The flow's rules go by file dates. Before it makes anything, `flow/scripts/source_dates.sh` gives
every committed, unchanged file the date of the last commit that changed it, so a fresh checkout
redoes a stage only where an input's content changed since the stage was made.

The test command is `make ci`; a clean clone of commit 3d5b8f6 ran `.ci/run` with an empty HOME
and a bare environment in about 20 minutes (17 checks passed) on the 15-core build machine, beside
two sign-off runs.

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

## Release 1.0

Release 1.0 (doc/release-1.0.rst) delivers both revisions: this repository, and the hand-off
views that `make handoff` builds for each, whose manifests are in runs/. `signoff run --release`
(`make release`) gave SIGNOFF PASS for `fbd_slice`, `fbd_header` and the revision's slice, and
failed for the release's top (commit d9b7776) and the revision's top on the four top items that
the release listed as open (hold, slew, clocks and IR drop), and on nothing else. The top was built
again after the release (see Status); that top has had no release run. The partitions built again
since (runs/partitions-rebuild.rst) and the revision's slice on them each give SIGNOFF PASS in
`signoff run --release` too (29 checks each); the hand-off views have not been written from them
yet. A clean `make signoff` was not timed for this release.

## Open items

Each miss also stands in signoff/pending with its figure.

- Top clocks (sign-off's clocks check fails): the fabric reset's synchronizer in the core clock
  (`u_reset_control/u_fabric_in_core_sync/stage[2]`) is clocked 62.0 ps after the core clock's
  port-register mean at SS (47.2 ps allowed), and the two command registers that the tree stage
  moved to a clock net 50 um away (`cmd_ready_q`, `command_valid`) see 68.7 ps of clock slew at
  TT (60 allowed). The same step hung two `link_last_q` registers on register file 2's SRAM clock
  delay net, and the top's SRAM read-clock leads came out at 61.4, 5.8 and 23.8 ps for banks 1 to
  3 against the plan's 40 to 60 ps (`make clock-report`). The step's next version should leave out
  nets that clock a register file, keep to the leaf radius or give a far register a buffer of its
  own, and count a register whose reset comes from a port, as sign-off's check does
  (runs/top-column-registers.rst).
- Partition pin slew: 320.9 ps against 320 ps at SS on `u_slice3/hdr_msg[102]`, whose driver the
  routed SLVT step keeps in its flavour for the partitions' hold floor; it needs a stronger driver
  or a buffer and its net routed again.
- The revision's top (the same routed top with the revision's slice views) misses hold by 0.3 ps at
  FF on one path, from the message repeater's `west_msg[224]` into slice 1's `hdr_msg[224]`, and
  fails the same clock items.
- Sign-off's design check refuses a bench that reaches inside the design, so the Gray coding of
  the crossing FIFOs' pointers is checked by our own `make gray-check` rather than in the judged
  bench (tried again with sign-off 1.6d, same refusal).
- Crossings inside the return buffer's register files, which are written on `clk_fabric` and read
  on `clk_core`, are not searched by sign-off, because its crossing search stops at a macro's pins;
  the return buffer reads a word only behind the synchronized write pointer.
- The mode-11 ECO routes every signal net of the slice again (34,739), where the requirement asks
  for incremental routing of what changed: routing only the changed nets and their neighbours
  stopped with DRT-1231 on an untouched pin in three runs on two patches. No cell of the base
  revision moves; cells on the failing paths take their SLVT twins in place.
- `make signoff` from a clean checkout has not been run on the frozen outline; from the stage times
  it would take about six and a half hours (partitions about 2 h 15 min side by side; the top about
  3 h 20 min on this build, of which detailed routing took 2 h 5 min at fourteen threads; its
  sign-off about 50 min), over the five-hour target. It runs the partitions' sign-offs and the
  revision's slice beside the top's build (commit da2c611).
- The hand-off views of both revisions were written again from this top and the rebuilt
  partitions, with both manifests, and `make handoff-check` gives HANDOFF VIEW CHECK PASS for
  each; they carry the top's open items above.
- The locked limits count each register file at its Liberty power plus 2 mW (7.5 mW in all),
  where the specification asks to take 2 mW. The top's IR check passes at 7.5 mW, so no row is
  pending for it.
- Cell counts are over the estimates (see runs/synthesis-sizes.rst); the outlines are sized from
  the measured areas, and `PIXELS_PER_CYCLE` stays 2.
