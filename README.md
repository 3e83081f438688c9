# Esens-FBD

Esens-FBD is the compressed-framebuffer tile decompressor of a mobile display processor's layer DMA.
It takes superblock requests and configuration packets from the layer sequencer, reads headers and
payloads of GPU-rendered tiled surfaces over one 256-bit AXI4 read port, and returns decoded
RGBA8888 or RGB101010-A2 pixels on four 64-bit links to the compositor. It is built on ASAP7 with
OpenROAD-flow-scripts as a top level (`fbd_top`) holding one header-unit partition (`fbd_header`) and
four decode-slice partitions (`fbd_slice`), with 20 SRAMs, at a core clock of 1.06 GHz and a fabric
clock of 933 MHz.

![The top level routed: four slices and the header unit along the strip under the power grid, the band's routing along the north edge](runs/fbd_top_routed.png)

*The top level of record, built on the RTL before the latest mends (870 x 136 um, flow of commit
7592734): slices 0 and 1,
the header unit and slices 2 and 3 along the strip with 6 um channels, and the band's logic and the
return buffer's register files along the north edge. The partitions are in runs/fbd_slice_routed.png
and runs/fbd_header_routed.png.*

**Status: the slice, the header unit and the mode-11 revision's slice sign off on the latest RTL
(commit d4e6b18). The top is not laid out on it. The last finished layout of the top, and with it
both revisions' tops, flat timing, the top's scan shift, the clock report and the hand-off views, is
of commit 4a2841c, whose RTL still has the faults listed below, the word window's deadlock on
overlapping sub-blocks among them.** A build of the top on the latest RTL stopped at its global
route with setup at -100.0 ps and one overflowed tile (runs/latest-rtl-build.rst).

Seven faults found against the requirements were mended in the RTL
(runs/aligner-window-rework.rst, runs/narrow-window-rate.rst, runs/decode-rate-mends.rst):
- the decode slice's word window stopped on a legal layout with an overlapping sub-block, because
  the window and the residual port worked out a sub-block's slot skew apart;
- the leading-field port loaded bytes of words at or beyond W from reads made for other purposes;
- sub-blocks at the widest residuals lost a cycle when return-bus writes took the payload buffer's
  port at their start;
- a raster window 16 superblocks wide missed the rate, because header fills held the return bus
  20 cycles each and a slice reading alone was granted back to back (the top's return bus and
  read arbiter);
- a sub-block that starts in a word that the window skipped as a gap, below the one before, was
  read only after the load (the window now reads it as soon as the next start is known);
- after a sub-block at the widest residuals the next sub-block's field request waited behind the
  window's reads of that sub-block's residual words (it now goes first);
- with one slice at a 32-word superblock at every turn, its payload queued behind header fills on
  the return bus (a header skid register in the top now lets payload beats pass a waiting header
  beat).

The bench checks each of them, and each check failed on the RTL before its mend. One rate fault
is not mended: a 32-word superblock that needs its later words early misses the rate two turns
after one that freed them late on the same slice (7962 pixels per kilocycle, longest gap 148
cycles, `make rate-check`; runs/front-padded-rate.rst and Open items).

Every level was built again from an empty build folder on the latest RTL, and the partitions
repeat their last figures (runs/latest-rtl-build.rst):

| level | setup | hold | utilization |
|---|---|---|---|
| slice | +6.5 ps | +5.6 ps | 45.9% |
| header unit | +3.8 ps | +5.0 ps | 51.9% |
| mode-11 revision's slice | +10.3 ps | +2.1 ps | not measured (22 um2 of cells over the slice) |

Scan shift passes on all four chains of each. The revision's slice is made by the scripted ECO on
the latest slice, with 257 cells added or moved of 706 allowed, and its timing step now mends hold
at FF by slower threshold-voltage twins of three hold buffers.

The top places without the placer's routability mode, which keeps the band's logic at the
register-file column (runs/aligner-window-rework.rst). Its timing on the latest RTL is not closed
(see Open items).

## RTL freeze

The RTL was frozen with the outline (runs/rtl-freeze.rst): slices 168 x 92 um, header unit
166 x 92 um, 6 um channels and the 40 um band, for a strip of 870 x 136 um (118,320 um2, 6.40:1).
Three changes were made after the freeze and before the rebuild on that outline, because a surface
at exactly 27 bits a pixel missed the throughput figures: a late-install re-lookup in the header
unit, a start rule for a slice that has run dry, and the slice's return-bus port register (commit
57819b0, runs/rtl-freeze.rst). The mends of the aligner window, the header cache's protection and
the command port's reset gate (commits 3a5f699, 924f8ee and 92cf286) were laid out again from the
start on the same outline rather than by ECO, because they change the slice's and the header unit's
datapaths (runs/issue-mends-build.rst). The mends of the word window and the field port (commits
daf2fc0 and d8b53b3 to 31161d1), of the top's return bus and read arbiter (commit 6f795c3), and of
the aligner's reads and the return bus's header skid register (commits 3d577d7, 9b91ff7, b6ece57,
3e98035 and 50bd24e) are laid out from the start as well: both partitions were built again on them,
and the top is still to follow. The mode-11 revision still goes through the ECO flow.

## Targets and results

Figures are from full `signoff run`s. The slice, the header unit and the revision's slice are on
the latest RTL, built from synthesis into an empty build folder on commit d4e6b18
(runs/latest-rtl-build.rst). The top rows, flat timing and the clock report are of the top
from the flow of commit 7592734 on the RTL and partitions of commit 4a2841c, and are not yet
repeated on the latest RTL. Setup is at SS with 5% OCV and 30 ps
uncertainty, hold at each corner, all on extracted parasitics (runs/issue-mends-build.rst). SRAM
paths rest on the typical-only SRAM Liberty with a 10% derate, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 943.4 ps at SS with OCV | setup +6.5 ps, hold +5.6 ps | slice sign-off, build of commit d4e6b18 |
| core clock, header unit | 943.4 ps at SS with OCV | setup +3.8 ps, hold +5.0 ps | header unit sign-off, build of commit d4e6b18 |
| core and fabric clocks, top | 943.4 ps and 1071.8 ps | earlier RTL: setup +14.8 ps, hold +11.0 ps; the revision's top setup +14.8 ps, hold +10.8 ps; on the latest RTL not laid out (its build stopped at global route with setup -100.0 ps and one overflowed tile) | sign-off, top timing variant, flow of commit 7592734 |
| core clock, mode-11 revision's slice | 943.4 ps at SS with OCV | setup +10.3 ps, hold +2.1 ps | revision's slice sign-off, ECO on the slice of commit d4e6b18 (runs/latest-rtl-build.rst) |
| flat timing across the hierarchy | as above; hold at SS and FF | setup +5.7 ps at SS (func), +553.6 ps (shift); hold +21.4 ps at SS and +5.0 ps at FF in both modes | `make flat-timing`, top of flow commit 7592734 |
| flat skew between partitions | 30 ps | 14.3 ps at SS, 22.9 ps at FF | `make clock-report`, top of flow commit 7592734 |
| SRAM clock leads | 40 to 60 ps (plan) | at SS: header unit 42.1 to 52.3 ps; slice 45.4 to 60.2 ps, the payload buffer 0.2 ps over; top's register files 42.5 to 63.6 ps, bank 3's write clock 3.6 ps over (misses, see open items) | `make clock-report` on the top of flow commit 7592734 |
| throughput | 8000 pixels per kilocycle, 128-cycle superblocks | workload 8000 and 128; surface at exactly 27 bits a pixel 8000 and 128; raster window of 177 on pitch 312 8000 and 128; raster window of 16 on pitch 412 8000 and 128; every superblock of the aligner segment and of both overlapping layouts within 128 cycles; a 16-wide window on pitch 222 with one slice at 32 words at every turn 8000 and 128; a miss for runs of heavy superblocks inside the averaging window and for front-padded 32-word superblocks on one slice, 7962 and 148 (see Open items) | bench, commit 50bd24e; `make rate-check` on the RTL of d4e6b18 |
| latency tolerance | 128 fabric cycles of memory latency (plan) | 8000/128 up to 160 fabric cycles, with the slice's port register (before the mends) | runs/bench-throughput.rst |
| header-hit latency | 11 core cycles | 9 edges, held by RTL assertions in every bench run | bench |
| scan shift clock | 10 ns | shift setup and hold met in every level's shift mode | sign-off at each level |
| uncertainty | 30 ps setup, 8 ps hold | in every SDC; sign-off's sdc check passes at every level | sign-off at each level |
| SLVT share | at most 28% | slice 3.8%, header unit 10.5%, top 1.4% (earlier RTL) | `make -f flow/Makefile LEVEL-targets` |
| utilization, slice | 46% | 45.9% | `make -f flow/Makefile fbd_slice-check FLOW_VARIANT=repair ODB=6_final.odb` |
| utilization, header unit | 52% | 51.9% | `make -f flow/Makefile fbd_header-check FLOW_VARIANT=repair ODB=6_final.odb` |
| outline | slice 15,440 to 15,472 um2, header unit 15,256 to 15,288, top 118,200 to 118,440 | 15,456, 15,272 and 118,320 um2 (870 x 136 um) | sign-off goals |
| global-route overflow | 0 in every partition | 0 in both partitions | `make -f flow/Makefile LEVEL-targets` |
| SRAM pins on track | every pin | slice 797 of 797, header unit 1030 of 1030 | `make -f flow/Makefile LEVEL-targets` |
| channels | at most 10 um | 5.98 to 6.00 um | `make -f flow/Makefile fbd_top-targets` |
| routing layers | M2 to M6 in partitions, M7 top | M6 in both partitions, M7 at the top | every level routed |
| static IR drop | 3% (2% top, 1% partitions) | every level passes sign-off's ir, the top with each register file at 7.5 mW (VDD 1.82%, 12.8 mV; VSS 11.3 mV) | sign-off; grid trials in runs/top-power-grid.rst |
| DRC, LVS | no class of error beyond a stock block's | every level passes | sign-off at each level |
| ECO disturbance | under 2% of the slice's instances | 257 cells added or moved of 706 allowed (0.72%) on the latest slice | ECO stage log (`make eco-slice`) |
| size, slice | about 22,000 cells | 34,757 after synthesis | slice sign-off |
| size, header unit | about 19,000 cells | 25,440 after synthesis | header unit sign-off |
| size, top's own logic | about 10,000 cells | 16,969 after synthesis | top sign-off |
| bench coverage | 90% of lines and branches | passes at every level | sign-off at each level |
| mutants | 85% of 30, 70% of 20 in control | passes at every level; survivors and their answers in runs/bench-assertions.rst, runs/issue-mends-build.rst and runs/aligner-window-rework.rst | sign-off at each level |
| scan chains | four a partition | both partitions and the revision's slice shift clean on all four chains, and the top on all 26 of its chains | `make scan`, `make eco-scan` |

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
| `make rate-check` | the front-padded case `padded` in the top's bench, held to 8000 and 128 outside sign-off because it misses (`RATE_TREE=build/eco/tree` for the revision's copy) |
| `make eco-tree`, `eco-bench`, `eco-slice` | the mode-11 revision: the patched copy, its bench, and the ECO stage on the routed slice |
| `make eco-signoff` | the revision after the base levels: its synthesis, the ECO stage with its timing step on the routed wires, the slice's sign-off and scan shift (`make eco-scan`), the header unit's sign-off inside the revision's copy, the frozen top with the revision's slices and its sign-off |
| `make release` | `signoff run --release` at every level of both revisions, into build/signoff/release/ |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of every level, with a manifest (`HANDOFF_REVISION=eco` for the revision) |
| `make record`, `make pictures` | runs/signoff.csv from each level's last full sign-off run, and the routed pictures in runs/ |
| `make signoff` | the partitions through the flow side by side; then the top's flow (`TOP_THREADS`) while the partitions' sign-offs and scan runs and the revision's slice (synthesis, ECO stage at `ECO_THREADS`, sign-off, scan) run beside it; then the top's sign-off and scan, the four-state and Gray simulations, flat timing, the targets, the clock report, and the revision's header unit and frozen top with their sign-offs; logs in build/logs/ |

The flow's rules go by file dates. Before it makes anything, `flow/scripts/source_dates.sh` gives
every committed, unchanged file the date of the last commit that changed it, so a fresh checkout
redoes a stage only where an input's content changed since the stage was made.

The test command is `make ci`; a clean clone of commit 0f4402c ran `.ci/run` with an empty HOME
and a bare environment in about 10 minutes (17 checks passed) on the 15-core build machine.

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
| `tests/` | generated test vectors (`cases/`), the scan shift, the Gray check and the rate check |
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
the release listed as open (hold, slew, clocks and IR drop), and on nothing else. The RTL has
changed since (see Status), so the release's views were of the RTL before the mends. `make handoff`
has since written both revisions' views again from the build on the mended RTL, and the manifests
in runs/ are now theirs (`make handoff-check`: HANDOFF VIEW CHECK PASS for both). On the build of commit 4a2841c, `signoff run --release` gave SIGNOFF PASS (29 checks each) for
`fbd_slice`, `fbd_header` and the revision's slice, and the tops had no complete release run. The
hand-off views and manifests are of that build. On the build of the latest RTL (commit d4e6b18),
`signoff run --release` gave SIGNOFF PASS (29 checks each) for `fbd_slice` and `fbd_header`, and
SIGNOFF PASS (29 checks) for the revision's slice (runs/latest-rtl-build.rst). The top is not built on that RTL,
so neither top has a release run on it and the hand-off views stay those of commit 4a2841c. A
clean `make signoff` was not timed for this release.

## Open items

Misses of the design against sign-off's checks also stand in signoff/pending with their figures.

- The top is not laid out on the latest RTL, so neither revision's top, flat timing, the top's scan
  shift, the clock report nor the hand-off views are on it. Those figures above are of commit
  4a2841c, whose RTL still has the faults mended since, the word window's deadlock among them. The
  build on the latest views (runs/latest-rtl-build.rst) placed with 18.3 ps to spare and routed
  globally without overflow, but its global route repair stopped at -100.0 ps (TNS -4,506.7 ps) on
  `u_command_decoder/link_last_q[0]`, the `pix0_ready` port register far from its port that failed
  on the earlier views too (-122.7 ps). The destination list's clock-gate enables read up to
  -121.6 ps at the tree stage, whose repair does not count them, and the tree stage's hold repair
  stopped at -53.6 ps on a reset-control scan input. After the global route's hold repair (-20.1
  ps at its end) the stage's own design repair added 78 buffers, and the global route after it
  stopped with one overflowed tile in the band beside the return buffer's bank 1 (GRT-0116), so
  detailed routing was not reached. Moving the link registers beside their slices had overflowed
  the strip under the slices (runs/decode-rate-mends.rst). Closing these paths is the next step.
- Runs of heavy superblocks inside the averaging window can still miss the rate: bands of eleven
  32-word requests between bands of 16-word ones lost cycles in one surface of three (7999 pixels
  per kilocycle, longest gap 130), a run of n superblocks over about 28 n + 56 beats. The payload
  credit's slack over the round trip is about 67 core cycles, which a port queue at 96% load can
  exceed. These surfaces are scratch runs (runs/narrow-window-rate.rst), not in the bench, and were
  not run again after the return bus's header skid register.
- A 32-word superblock that needs its later words early misses the rate when it follows, two turns
  later on the same slice, one that used its words evenly. Case `padded` is a whole-layer raster
  on pitch 238 in which slice 1 takes 32 words in the order U, U, P, P (U raw, P with sub-blocks 0
  to 3 declared far past their 7 bytes), at most 485 beats in every 20 requests and each header
  group fetched once. It gives 7962 pixels per kilocycle and a longest gap of 148 cycles on the base
  revision, 7962 and 150 on the revision, both at request 233, a P two turns after a U. It runs as
  `make rate-check`, outside sign-off's bench, and fails there in both revisions (pending row
  `rate-check`). Every slice-1 superblock P misses too (7993 and 140, scratch run), because a P
  frees its own last words late. Words are freed in buffer order and a superblock's words sit in
  consecutive slots, so no reservation order meets every layout within the 64-word buffer; two
  scratch mends in the header unit (single beats for a lone word; words that no sub-block can
  reach left unfetched) each missed a layout (runs/front-padded-rate.rst). A full mend needs slots
  taken in the order the words are needed and urgent reads kept out of the port's queue, which
  touches the slice, the header unit and the top's arbiter. This is a miss of the requirement.
- The top and the revision's top have had no complete `signoff run --release` on the build of
  commit 4a2841c. Two release runs of the top were stopped, in DRC and in sign-off's rtl check, for
  time and for the RTL change.
- The top's tree stage still hooks late port registers towards the port registers' own mean. Sign-off
  measures them from the mean of all the clock's registers, 31 ps higher at SS on this build. The
  routed step now uses sign-off's measure and brought the two outliers, `cmd_ready_q` and the pixel
  link 1 reset leaf, 1.2 ps inside the 47.2 ps limit by Vt swaps alone (commit c4bf726). A tree
  stage that aims at sign-off's mean is for the next build of the top.
- The return buffer's bank 3 write clock leads its writers by 63.6 ps at SS, 3.6 ps over the plan's
  60 ps (`make clock-report`). The top's sign-off passes with that lead.
- The slice's payload buffer clock led its writers by 60.2 ps at SS on the build of commit 4a2841c,
  0.2 ps over the plan's 60 ps. The clock report has not been repeated on the rebuilt slice.
- Mutant survivors answered by argument rather than by a test: two of the top's draw
  (runs/issue-mends-build.rst) and eight of the partitions' draws (runs/bench-assertions.rst). Five
  change no output. Three of the slice's (the fourth word freed in a cycle, the window's back-move
  check, the even context's bypass) only move pixel timing inside the 128-cycle bound and are
  still uncaught, and the owed-count argument for `fbd_word_release` is by hand. The checks that
  catch two of the top's, and the same-cycle rows of the hits case, sit at their timing margins.
- The aligner's worst case is bounded in port cycles a superblock and in latency, not proven for
  every write pattern; its 128-cycle result rests on the measured cases.
- Clocks below their rated frequency, which the integration notes now allow at any ratio, have not
  been simulated: the bench scales both clocks together.
- Sign-off's design check refuses a bench that reaches inside the design, so the Gray coding of
  the crossing FIFOs' pointers is checked by our own `make gray-check` rather than in the judged
  bench (tried again with sign-off 1.6d on the tree of commit 43cd1ed, same refusal).
- Crossings inside the return buffer's register files, which are written on `clk_fabric` and read
  on `clk_core`, are not searched by sign-off, because its crossing search stops at a macro's pins;
  the return buffer reads a word only behind the synchronized write pointer.
- The mode-11 ECO routes every signal net of the slice again (34,739), where the requirement asks
  for incremental routing of what changed: routing only the changed nets and their neighbours
  stopped with DRT-1231 on an untouched pin in three runs on two patches. No cell of the base
  revision moves; cells on the failing paths take their SLVT twins in place.
- `make signoff` from a clean checkout has not been run on the frozen outline; from the stage times
  it would take about six hours (partitions about 1 h 45 min side by side, and 2 h 4 min from an
  empty build folder at six threads each, synthesis included; the top about 3 h 20 min
  on the mended partitions, of which detailed routing took 1 h 51 min at fourteen threads; its
  sign-off about 50 min), over the five-hour target. It runs the partitions' sign-offs and the
  revision's slice beside the top's build (commit da2c611).
- The locked limits count each register file at its Liberty power plus 2 mW (7.5 mW in all),
  where the specification asks to take 2 mW. The top's IR check passes at 7.5 mW, so no row is
  pending for it.
- Cell counts are over the estimates (see runs/synthesis-sizes.rst); the outlines are sized from
  the measured areas, and `PIXELS_PER_CYCLE` stays 2.
