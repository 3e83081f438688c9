Aligner window and field port mends, narrow-window rate: RTL and layout
=======================================================================

Session of 2026-12-28, sign-off 1.6d. Four faults of the RTL of the earlier build
(runs/issue-mends-build.rst) were found against the requirements and the specification. Three are
in the decode slice's aligner, one in the top's return path.

Faults
======

- Window deadlock. The window and the residual port each worked out a sub-block's slot skew. At a
  gap both moved it by the words skipped, even where the words after the gap had already been read
  under the old skew, either as the first two words of a sub-block whose end was not yet known or
  as words kept after a move back. The port then looked for its word in another slot, the fetch
  pointer was past it, and nothing read it again. A legal layout with an overlapping sub-block
  (T = 96, W = 3) stopped slice 0 after its second superblock. Its header slots filled and the
  header unit, which issues in order, held every other link.
- Bytes past W in the leading fields. The field port loaded every returning read of its word's
  buffer address, also when the word lay at or beyond W and the request needed zeros for it, so a
  flagged superblock could decode from the next superblock's first word.
- A lost cycle at the widest residuals. A read lands in its slot at the end of the cycle after it,
  and the window read at most three words past the port's word. At 88 bits a cycle a word lasts
  about three cycles, so two return-bus writes at the start of a widest sub-block left the port one
  cycle short (129-cycle superblocks with their payload long in the buffer).
- Narrow raster windows. A window 16 superblocks wide on a pitch of 412 gave 7999 pixels per
  kilocycle and gaps up to 141 cycles. The return bus, not the port, was the narrowest point: each
  header fill held it 20 cycles, because the two fill-buffer credits came back 6 cycles after each
  beat, and back-to-back grants to a slice reading alone added 2-in-4 holds. The record is
  runs/narrow-window-rate.rst.

Mends
=====

- Field port: a field byte loads only from a word that its request selects, so a word at or beyond
  W leaves its bytes at zero.
- Skew: the window alone decides each sub-block's skew and holds it in a register until the load,
  and the residual port takes it from there. The skew keeps its value when the next sub-block's
  first word has already been read under it. Otherwise it moves by the gap after the current end,
  and gap words read before the gap was known give their slots up. It never changes in a sub-block's
  last cycle.
- Early read: a full window may read one word into the start's own slot when one of the port's next
  two fires leaves that word (a registered flag from the port), and then waits until the port's
  word moves. Should the port stall and its word be overwritten, the window reads it again a cycle
  later.
- Top: the return bus counts the header unit's fill credit in the cycle in which it arrives, which
  removes one register from the credit loop (a fill now holds the bus 14 cycles), and the read
  arbiter grants a slice that reads alone no sooner than the fifth cycle after its last grant.

Bench
=====

Each fault has a test in the bench, written from the specification and the failing cases, each
riding on an existing run since sign-off allows twelve. Each failed on the RTL before the mends:

============================================  ==================================================
test                                          on the RTL before the mends
============================================  ==================================================
overlapping layout, 48 superblocks (hits)     link 1 stopped: no superblock started for 1024
                                              cycles, 21 superblocks pending, cmd_ready 0
W = 1 with fields past word 0 (errors)        request 217 beat 4 d5c0000dd5c0000d, expected
                                              0000000d0000000d
runs of widest sub-blocks (skewed)            4 superblocks at 129 cycles
16-wide window on pitch 412 (exact27)         7999 pixels per kilocycle, longest gap 131
============================================  ==================================================

The stop check is new: a link that holds work and starts nothing for 1024 cycles inside a
rate-checked stretch ends the run with a message. On the RTL from before the earlier aligner
rework, the overlapping layout passes (longest gap 128), so the check does not fire on a slice that
decodes the case.

After the mends every bench run of the top, the slice, the header unit and the revision's slice
passes. Scratch cases outside the bench, before and after, at memory latencies of 64 and 128:

=====================================================  =====================  =================
case                                                   before                 after
=====================================================  =====================  =================
the overlapping layout, both revisions                 stops                  longest gap 128
400 random clean layouts with overlaps and gaps        stops after 28         0 late
three more pools of random overlapping layouts         21 late, 7 late, stop  6 late each
W = 1, fields from bytes 24 to 31                      21 data errors         pass
runs of 5 to 8 widest sub-blocks after gaps            4 of 5 late at 129     0 late
widest runs with gaps, mode 01 only                    5 of 8 late            1 late at 134
=====================================================  =====================  =================

The late superblock of the last row waited for payload words not yet written, at a memory latency
of 128, and is on time at 64. Runs at a compositor ready 30% of the time reach the window's
re-read of a lost word.

What the mends leave
====================

- A sub-block that runs past its declared size, followed by one with shorter leading fields, can
  start in a word that the window skipped as a gap. That word is read only after the load, which
  costs 3 to 5 cycles a superblock (one layout in each pool of 64 of three pools). A read behind the
  window's start brought those to 128 but cost 39 to 95 ps on the fetch pointer after synthesis,
  so it was not kept. This is a miss of the 128-cycle requirement for such layouts, and the
  specification's Aligner section states the cost.
- The widest-residual result depends on the next sub-block's end being known by the end of the
  current one. It is measured, not proven.
- Some surfaces inside the averaging window still miss the rate (runs/narrow-window-rate.rst and
  the specification's Averaging window section).

Mutants
=======

The slice's sign-off draw gives 7 survivors, 5 of them as before. Two are in the changed window
logic and are answered by argument, not by a test:

- ``fbd_word_window.sv:203``, the slot-match term of ``back_held`` stuck at 1, keeps the fetch
  pointer on a move back although a word below it is missing. The only word that can be missing is
  the new start, the one the port needs first, and the lost-word re-read fetches it one cycle later
  than a restart would. Data stay right and the slice cannot stop. The cost is one cycle on a move
  back, where the mended RTL already misses 128 cycles, so the 128-cycle checks cannot tell the two
  apart.
- ``fbd_residual_port.sv:198``, ``moving_on`` inverted, only drops the early read of the fourth
  word ahead in a sub-block's last cycle with a full window. That word is then read from the cycle
  after the load and is in its slot by the new sub-block's cycle 4, while its first use is in
  cycle 5 at the earliest. No output changes.

The random case's link-stall segment (links ready 30% of the time, widest first sub-blocks) was
added so that the window's early read and its lost-word re-read are reached. A probe outside the
committed files counted 146 re-reads in that run, and with the re-read held off the run stops.

Synthesis of the slice: 34,564 cells and 6,236.1 um2 against 34,647 and 6,227.2 um2 before
(+0.14%). Logically close versions moved by about 20 um2 from run to run.

Layout
======

The slice was built again from synthesis on the outline of record (``make -f flow/Makefile
fbd_slice NUM_CORES=8``). Global route read -2.6 ps of setup (pix_ready into the link's output
register), with 0 overflow. After the post-route repair the routed timing step read +0.1 ps and
sign-off -0.2 ps on pix_ready into ``u_link.pix_data[63]``, every cell on the path SLVT already. The
step's clock-leaf rounds now go on to ``ROUTED_LEAF_SETUP_MARGIN`` (2 ps in the partitions' repair,
commit 1bd1335), and two more link clock leaves took their RVT twins:

=====================================  ==============  ==============
slice                                  setup (ps)      hold (ps)
=====================================  ==============  ==============
routed timing step, before             +0.1            +7.6
sign-off, before                       -0.2            +7.6
routed timing step, leaf margin 2 ps   +2.1            +7.6
sign-off (SIGNOFF PASS, 29 checks)     +1.7            +7.6
=====================================  ==============  ==============

``make -f flow/Makefile fbd_slice-targets``: TARGETS MET (SLVT 2.6%, overflow 0, SRAM pins on track
797 of 797). Utilization 45.7%. Scan shift passes on all four chains. The header unit's RTL did not
change. Its layout of commit 09922f7 gives SIGNOFF PASS on the latest RTL and bench (+3.8 ps, +5.0
ps).

The slice's abstract moved 652 of its 662 pins within their edge regions, so the top has to be
placed again. Its first placement on the new views spread the band's logic westward:

==============================  ========================  ========================
cells                           earlier build x (um)      this build x (um)
==============================  ========================  ========================
return buffer                   388 to 458                53 to 506
read arbiter                    432 to 531                48 to 497
AXI reader                      352 to 497                96 to 506
==============================  ========================  ========================

Global placement read a worst setup slack of -1588 ps, on a net of the read arbiter's payload queue
3 that spans the band (966 ps of wire), and detailed placement -218 ps (AXI ready into
``axi_arlen``), against +36 and +31 ps on the earlier build. The macros stand where they stood. The
build was stopped in its tree stage's repair at -296 ps.

Two placements of the same top netlist with other slice views separate the causes:

==========================================  =======================  ====================
slice views                                 return buffer x (um)     detailed place (ps)
==========================================  =======================  ====================
new abstract and new timing views           53 to 506                -218.4
old abstract and old timing views           329 to 487               -11.4
new abstract and old timing views           329 to 487               -11.4
==========================================  =======================  ====================

The top's own RTL change and the slice's moved pins leave the placement compact. The slice's new
timing views alone spread it. They differ from the old ones by tens of picoseconds (``hdr_credit``
clock to output +26 ps, ``word_free`` +19 ps, ``ret_data`` setup up to +21 ps), so the band's
placement is sensitive to the timing-driven weights of global placement. A placement region for the
band's logic around the register files is the next step. Until then the
top, the revision's top, flat timing, the clock report and the hand-off views are not on this RTL.

The mode-11 revision's ECO stage on the rebuilt slice (``make eco-slice THREADS=4``) found 321
changed endpoints and reports:

.. code-block:: text

   ECO | worst setup slack, design (ps) | 2.1 | -41.2 |
   ECO | gates added | | 721 |
   ECO | flops added | | 2 |
   ECO | cells added or moved | | 723 of 700 allowed (35034 instances) |

Its timing step on the routed patch reached -0.5 ps after four rounds. The ECO on the earlier slice
added 429 cells, so the revision's slice is not signed off on the rebuilt slice. Its header unit
gives SIGNOFF PASS inside the patched copy.

The revision's slice's sign-off in the copy (``signoff run signoff/fbd_slice_eco.toml -j 12``) gave
SIGNOFF FAIL on three checks and passed the other 26, among them equivalence, frozen, bench,
mutants, DRC and LVS: slack (setup -0.6 ps at SS, pix_ready into ``u_link.pix_data[1]``), goals
(ECO disturbance 2.02% against 2%) and record (the same figure against the recorded 1.21%). Both
misses stand in signoff/pending.


Build from an empty build folder
--------------------------------

The build folder was lost with its machine, so the partitions were built again from the committed
files. ``make -j2 -f flow/Makefile fbd_slice fbd_header NUM_CORES=6`` stopped both right after their
floorplan step with "No rule to make target 2_1_floorplan.sdc": the job slot that the parallel make
handed down let the flow's own make look for that file, which only the floorplan step writes, before
the step had run. The flow's make now runs with ``-j1`` (commit 43cd1ed), and the same command
built both partitions to the end of their repair stage, the slice in 1 h 42 min and the header unit
in 2 h 4 min, side by side at six threads each, synthesis included.

Both repeat their earlier figures. The slice's routed timing step read +2.1 ps after three clock
leaves, and ``signoff run signoff/fbd_slice.toml`` gave SIGNOFF PASS (29 checks) at +1.7 ps setup
and +7.6 ps hold. The header unit's step read +3.7 ps, and its sign-off gave SIGNOFF PASS (29 checks)
at +3.8 and +5.0 ps. Scan shift passes on all four chains of both (``tests/scan/scan_shift.sh``).

The revision's slice on this build
----------------------------------

``make eco-slice THREADS=4`` found the same 321 changed endpoints and added the same 721 gates and 2
flops (723 cells against 700), and its timing step again stopped at -0.5 ps: every cell on
pix_ready's path into ``u_link.pix_data[1]`` is SLVT already. The partitions fix such a miss with
their clock-leaf rounds, which the ECO's step does not run. A trial ran them in the ECO's step
(``ROUTED_HOLD_FLOOR=3 ROUTED_LEAF_SETUP_MARGIN=2`` on ``eco-slice-timing``). Their hold guard
first refused the leaf because a scan path, ``u_tile.buf_tag[11]``, already stood at 1.8 ps, under
the 3 ps floor, and no leaf touches that path. With the guard mended (commit 7b54efb), the leaf
``clkbuf_3_0__f_u_link.head_clk`` took its RVT twin and the step read +2.4 ps. The revision's
sign-off then passed slack at +2.3 ps and failed frozen on that very cell (``clock_tree: 1 changes``):
an ECO may not change the base revision's clock tree, so the leaf rounds stay out of the ECO's step.
The step as committed was run again on the same patch (-0.5 ps); see signoff/pending for the
revision's sign-off.

The top's placement on the new slice views
------------------------------------------

Trials of the top's floorplan and placement on this build's views, each from the same synthesis,
judged after detailed placement at SS with placement parasitics (scratch runs at four threads; the
return buffer's x range is of its cells other than the reset leaves, 5th to 95th percentile):

================================================  ===============  ===========  ===========
placement                                          return buffer    worst (ps)   TNS (ps)
================================================  ===============  ===========  ===========
as committed before (routability and timing on)    113 to 472       -218.4       -3,287
region for the column's units, sides +20 um        not placed: the region's free area was 94.8% taken, and
                                                   the placer raised its target density to 0.95 (GPL-0302)
region, sides +60 um, seven units                  209 to 405       -258.4       -133,583
region, sides +60 um, with the reset control       407 to 502       -356.3       -349,167
region, sides +100 um, with the reset control      471 to 555       -307.0       -370,315
region, sides +60 um, the read path's four units   372 to 393       -20.4        -20
timing-driven mode off                             464 to 500       -8.1         -8
routability mode off                               385 to 409       +35.9        0
================================================  ===============  ===========  ===========

The region (flow/scripts/top_band_region.tcl, a fence for global placement only, removed before
repair) packs the units against the column, but every path between them and the cells outside
got longer: with sides +100 um the reset synchronizers stood about 400 um from their pins, and
the read arbiter and the request FIFO missed into the destination list on 900 endpoints. It stays in the flow as an option,
off. With the routability mode off, the band's logic stays around the column as it did on the earlier
views, and detailed placement meets setup with 35.9 ps to spare. The routability mode had inflated
the band's cells from its first congestion estimate on, with 85,215 overflowed tiles against 59,372 on
the earlier views (iteration 240). The top's configuration now places without it
(``GPL_ROUTABILITY_DRIVEN = 0``). Routing congestion is to be judged at its global route.

The top's build on this placement (``make -f flow/Makefile fbd_top-orfs NUM_CORES=10``, targets
floorplan, place, cts and grt) repeats the trial's placement exactly at ten threads (+35.9 ps after
detailed placement). Its tree stage took 25.9 min; its hold repair inserted 13,300 buffers and
stopped short of its 25 ps aim (RSZ-0064, worst -60.5 ps against that aim, on the request FIFO's
scan input), as on the earlier builds (13,313). The partitions' branches ended 8.4 ps apart at SS
and 10.3 ps at FF. runs/fbd_top_placed_rework.png shows the top after its tree stage, drawn from
``4_cts.odb`` by ``flow/scripts/layout_picture.tcl`` as ``make placed-picture`` does, under another
name so that runs/fbd_top_placed.png stays the picture of the build it describes: the band's logic
stands around the register-file column as on the earlier build, and hold buffers line the band's
first rows along the strip.

Its global route ended without overflow (0 on every layer after 8 of 30 extra iterations; usage
28.1% on M2, 32.9% on M4, 25.8% on M6), so the placement without the routability mode routes at the
global router's level. The global route stage's setup repair ended at -122.7 ps with two endpoints
failing, the worst the command decoder's ``link_last_q[0]``, a register on the command port that
the port registers' clock hooks serve (PORT_REGISTER_MARGIN); its hold repair was still running
(-80.5 ps against its 25 ps aim, on the request FIFO's scan input) when the session's runs ended.
Whether the routed timing step's port-register clocks close that path, detailed routing and the
top's sign-off are the next steps.
