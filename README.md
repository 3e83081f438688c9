# Esens-FBD

Esens-FBD is the compressed-framebuffer tile decompressor of a mobile display processor's layer DMA.
It takes superblock requests and configuration packets from the layer sequencer, reads headers and
payloads of GPU-rendered tiled surfaces over one 256-bit AXI4 read port, and returns decoded
RGBA8888 or RGB101010-A2 pixels on four 64-bit links to the compositor. It is built on ASAP7 with
OpenROAD-flow-scripts as a top level (`fbd_top`) holding one header-unit partition (`fbd_header`) and
four decode-slice partitions (`fbd_slice`), with 20 SRAMs, at a core clock of 1.06 GHz and a fabric
clock of 933 MHz.

![The top level routed: four slices and the header unit along the strip under the power grid, the band's routing along the north edge](runs/fbd_top_routed.png)

*The top level routed (840 x 136 um, commit 46b5971): slices 0 and 1, the header unit and slices
2 and 3 along the strip with 6 um channels under the top's power grid, and the band's logic and
the return buffer's register files along the north edge. Detailed routing ended with no
violation after seven passes. The placed top is in runs/fbd_top_placed.png, the routed
partitions in runs/fbd_slice_routed.png and runs/fbd_header_routed.png.*

**Status: not signed off.** The RTL is frozen (runs/rtl-freeze.rst) and passes its bench,
coverage, mutant, four-state and scan checks. Every level is routed to GDS and has had a full
sign-off run in both modes at every corner, and each stands OPEN, with every miss in
signoff/pending. The slice misses setup at SS by 14.7 ps and one net's slew. The header unit
misses setup by 13.1 ps, seven pins' slew and four scan-output port buffers. Its post-route
repair stage mends the slew and the buffers and leaves -8.0 ps, but the top is built on the
unrepaired partitions. The top (commit 46b5971) misses setup by 17.5 ps and hold by up to 47 ps
on the header messages into the slices, and it also misses slew on 127 pins, port-register skew,
clock slew, static IR drop (10.9% on VSS at one register file) and one M4 spacing violation. Flat
timing across the hierarchy, the flat skew between partitions and both partitions' utilization
miss too. The ECO revision is not started.

## RTL freeze

The RTL is frozen from this revision on; later changes go through the ECO flow. The outline is
derived from the partitions' routed areas at the utilization targets, taps and SRAMs counted
(runs/rtl-freeze.rst): slices 168 x 92 um, header unit 166 x 92 um, 6 um channels and the 40 um
band, for a strip of 870 x 136 um (118,320 um2, 6.40:1). It is the outline goal of the next full
pass; this pass's databases still stand on the placement-sized outline of 840 x 136 um.

## Targets and results

Figures are from full `signoff run`s of every level (setup at SS with 5% OCV and 30 ps
uncertainty, hold at each corner, extracted parasitics): the partitions' databases of commit
2822e54 and the top of commit 46b5971, which is built on them. SRAM paths rest on the typical-only SRAM Liberty with a 10% derate, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 943.4 ps at SS with OCV | setup -14.7 ps (60 endpoints), hold +3.9 ps at FF | slice routed, commit 2822e54 |
| core clock, header unit | 943.4 ps at SS with OCV | setup -9.5 ps (41 endpoints) and -13.1 ps at outputs (4), hold +1.9 ps at FF; -8.0 ps (4 endpoints) after the post-route repair stage | header unit routed, commit 2822e54; repair variant, commit a2f2601 |
| core and fabric clocks, top | 943.4 ps and 1071.8 ps | setup -17.5 ps (16 endpoints); hold -47.1 ps at SS and -29.8 ps at FF (469 endpoints, header messages into the slices) | top routed, commit 46b5971 |
| flat timing across the hierarchy | as above | setup -84.3 ps at SS (248 endpoints), hold -26.6 ps at FF (1,216 endpoints) | `make flat-timing`, top routed |
| flat skew between partitions | 30 ps | 40.5 ps at SS, 86.9 ps at FF (miss) | `make -f flow/Makefile fbd_top-targets`, top routed |
| scan shift clock | 10 ns | setup +2.70 ns, hold +3.9 and +1.9 ps in the partitions' shift mode | partitions routed |
| uncertainty | 30 ps setup, 8 ps hold | in every SDC; sign-off sdc passes in both partitions | partitions routed |
| port budgets | AXI 430, command 425, pixel links 380 ps; partitions 70% outside, inputs no earlier than 10% | in the SDC; partition port registers within 17 ps (slice) and 26 ps (header unit) of their mean | partitions routed |
| throughput | 8000 pixels per kilocycle, 128-cycle superblocks | 8000 and 128 | bench, `+case=workload`, commit c54d4f5 |
| header-hit latency | 11 core cycles | 9 edges, held by RTL assertions in every bench run | bench |
| SLVT share | at most 28% | slice 1.9%, header unit 2.5%, top 0.7% | `make targets`, every level routed |
| utilization, slice | 46% | 47.6% routed (over: the outline was sized at placement; the frozen outline gives 45.9%) | slice routed |
| utilization, header unit | 52% | 53.7% routed (over, as for the slice; frozen outline 51.7%) | header unit routed |
| global-route overflow | 0 in every partition | 0 in both partitions and in the top | `make targets`, top's global route |
| SRAM pins on track | every pin | slice 797 of 797, header unit 1030 of 1030 (142 unread outputs have no net), top 832 of 832 | `make targets` |
| channels | at most 10 um | 6 um, strip 840 x 136 um (6.18:1); frozen outline 870 x 136 um (6.40:1) | top routed, runs/rtl-freeze.rst |
| routing layers | M2 to M6 in partitions, M7 top | M6 in both partitions (sign-off routing passes), M7 at the top (one M4 spacing violation) | every level routed |
| static IR drop | 3% (2% top, 1% partitions) | slice 0.57%, header unit 0.76%; top 5.34% on VDD and 10.9% on VSS at one register file (miss) | every level routed |
| DRC, LVS | no class of error beyond a stock block's | both partitions pass (LVS by trace, SRAMs as black boxes); top LVS passes, DRC has 2 M4.S.1 markers at one strap | every level routed |
| size, slice | about 22,000 cells | 32,918 after synthesis | slice routed |
| size, header unit | about 19,000 cells | 25,173 after synthesis | header unit routed |
| size, top's own logic | about 10,000 cells | 17,060 with the four register files | top placement record |
| bench coverage | 90% of lines and branches | slice 100% and 100%, header unit 100% and 99.2%, top 100% and 99.8% | sign-off at each level |
| mutants | 85% of 30, 70% of 20 in control | slice 93% and 85%, header unit 93% and 90%, top 87% and 100% | sign-off at each level |
| scan chains | four a partition | 4 x 999 to 1000 (slice), 4 x 1187 (header unit), all 26 of the top shift clean | `make scan`, every level routed |

## Using the repository

| command | what it does |
|---|---|
| `make test` | model self-check and vector check, then lock, design and bench at every level |
| `make ci` | what CI runs on every landing (`.ci/run`): the above, mutants, the slice through placement, the early sign-off of every level and the floorplan check |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make -f flow/Makefile fbd_slice` | one level through the flow (`fbd_header`, `fbd_top` likewise; `-synth`, `-place`, `-report`, `-check` for parts) |
| `make -f flow/Makefile fbd_slice-targets` | the specification targets that sign-off does not measure, on a level's final database (SLVT share, overflow, SRAM pins on track, clock figures; outline and channels at the top) |
| `make flat-timing` | setup at SS and hold at FF across the whole hierarchy in sta, both modes, from each level's sign-off netlist and SPEF |
| `make scan` | scan shift through every chain of the routed partitions and of the top (`SCAN_TOP_ODB` picks another top database) |
| `make -f flow/Makefile fbd_slice-repair` | the post-route repair stage on a routed partition, in the flow variant `repair` (not yet part of the build; `REPAIR_REROUTE=all` routes every net again on its kept guides); `signoff run signoff/fbd_slice.toml -D variant=repair --out build/signoff/fbd_slice_repair` judges it |
| `make record`, `make pictures` | runs/signoff.csv from each level's last full sign-off run, and the routed pictures in runs/ |
| `make signoff` | every level through the flow, a full `signoff run` of each, then the scan and four-state simulations, flat timing and the targets |

The test command is `make ci`; a clean checkout ran it in about 20 minutes on the 15-core build machine, beside an eight-thread routing run.

Tools the project needs, all as installed on the build machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, OpenROAD and OpenSTA, KLayout, and Python 3.11.
`.ci/run` installs the Debian packages it uses beyond them (make, python3, rsync).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `fbd_pkg.sv` holds sizes and partition messages |
| `tb/` | the self-checking bench `fbd_tb` and our macro simulation models |
| `model/` | reference decoder, encoder and vector generator (`make vectors`) |
| `tests/cases/` | generated test vectors, one folder a case |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration by level and our Tcl hooks (floorplan, macros, pins, power grid, scan) |
| `designs/`, `signoff/` | sign-off configuration by level, with the locked limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and records |

## Open items

Each miss also stands in signoff/pending with its figure.

- Top hold: with extracted parasitics the partitions' clock pins are reached later than the tree
  and hold repair estimated, so the header messages from the top's repeater into the slices miss
  hold by up to 47.1 ps at SS and 29.8 ps at FF (469 endpoints). Flat timing sees the same paths
  (-26.6 ps at FF). The top needs hold repair on extracted parasitics.
- Top setup -17.5 ps at SS into the destination list's clock gates, and flat setup -84.3 ps from
  `pix3_ready` into slice 3's link registers, which only flat timing shows.
- Flat skew between partitions 40.5 ps at SS and 86.9 ps at FF against 30 ps: slice 3's clock pin
  arrives last along the trunk, and more so at the fast corner.
- Link 0's reset leaf is clocked about 150 ps after the other port registers (port skew), and the
  partition reset leaves' clock pins see 191 ps of slew at TT against 60 ps.
- Top slew 479 ps against 320 ps on 127 pins. No post-route repair ran at the top.
- Top static IR drop 5.34% on VDD and 10.9% on VSS at the return buffer's register file of bank 3,
  which is crossed by only one M5 strap of each rail.
- One M4 spacing violation between a VDD strap and a signal net at (427.47, 133.90) um of the top.
- Register-file clock leads of 7 to 87 ps against 40 to 60 at the top's tree (runs/top-routed-views.rst).
- Slice setup -14.7 ps at SS from `ret_valid` to the payload buffer's write pointer, and header unit
  setup -9.5 ps in the fill table and -13.1 ps at its west message outputs. The post-route repair
  stage with a full reroute takes the header unit to -8.0 ps on 4 endpoints and mends its slew and
  scan-output port buffers (runs/post-route-repair-trial.rst); the slice's run was stopped for
  time. The top is built on the unrepaired partitions.
- Slew: 336 ps against 320 ps on one net of the slice's field request, and 346 ps on seven pins of
  the header unit; repair at global route saw both within the limit.
- Both partitions stand over their utilization targets on the outlines sized at placement. The
  frozen outline (slice 168 x 92 um, header unit 166 x 92 um, strip 870 x 136 um) is for the next
  full pass.
- Crossings inside the register files, which take two unrelated clocks, are not searched by
  sign-off, and no assertion checks the FIFO pointers' Gray coding.
- The workload meets its figures at 26.7 bits a pixel on average; a review surface held at exactly
  27 bits a pixel gives 7994 and 133 (design review, case V3), and one more cycle on the return path
  costs the workload 1 pixel per kilocycle. The throughput has no margin, which is why the slice's
  return-bus inputs are not registered at the pin as the plan asks.
- Cell counts are over the estimates (see runs/synthesis-sizes.rst); the outlines are sized from
  the measured areas, and `PIXELS_PER_CYCLE` stays 2.
- Mutant survivors at the top (26 of 30 killed): bit 0 of the slice's room count stuck at 1 (a
  sub-block's length in bits is always even, so no input reaches it), a word-release gap test stuck
  at 1, the return bus's open flag of slice 3 stuck at 1, and the pixel link's reset term of
  `pix_last`. Each needs a better test.
- Flat timing in shift mode moves the case from `scan_en` to the scan flops, because OpenSTA passes
  no rising edge through an ICG whose test enable is held at 1; sign-off times those registers
  itself. It leaves `scan_en` to the AXI reader's clock gate at -587.7 ps in shift mode, a path
  that sign-off's shift mode holds by case analysis.
- The ECO revision (mode 11) is not started.
