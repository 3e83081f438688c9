==========================
Mode-11 ECO, slice trial
==========================

The physical ECO of the mode-11 revision is a stage on the routed slice,
flow/scripts/eco_slice.tcl, run by ``make eco-slice`` in the flow variant ``eco``. It links the
revision's synthesis in a session of its own, and flow/scripts/eco_cones.py compares that netlist
with the routed database over 16,384 random patterns, registers, macros and ports being named
sources in both. Registers whose data input differs get the new function. Where the new function
is the old one with a term added, one gate (OR, AND, XOR, AO21 or OA21) is put in front of the old
net. Otherwise the new netlist's cone is copied, down to nets that the database already carries.
Gates left without a load are swept. A patch is kept only if every register, macro input and
output of the patched database matches the new netlist on two further seeds. New cells go to the
centre of the cells they connect to and are legalized with every other cell locked. The two new
flops take the clock leaf of the nearest flop of their own context slot and are spliced into the
nearest scan chain link, QN to SI, so each chain keeps its inversion per flop. Nets whose pins
changed, and the nets of every cell within 2 um of a changed one, are routed again.

Trial database
==============

We ran the stage on a scratch copy of a routed slice of an earlier revision (commit a1ef52a,
outline 162 x 92 um, base variant), with the revision's patch applied to that commit's tree and
synthesized by the flow's synthesis, since today's databases were still being rebuilt::

  git archive a1ef52a | tar -x -C build/h9/tree_a1ef52a
  cd build/h9/tree_a1ef52a && patch -p1 < eco/mode11.patch     # fbd_slice.sv at offset -21
  make -f flow/Makefile fbd_slice-synth NUM_CORES=3
  make eco-slice THREADS=3 ECO_SLICE_SOURCE=build/eco_dev/6_final.odb \
    ECO_SLICE_NETLIST=build/h9/tree_a1ef52a/build/flow/fbd_slice/results/asap7/fbd_slice/base/1_2_yosys.v \
    ECO_SLICE_BUILD=build/h9/flow

As a check of the comparison, the same commit's unpatched synthesis against the database gave no
changed register. Two registers of that synthesis (``u_unpack.unp_t[1]`` and ``[2]``) have no load
and are absent from the database, and the stage leaves them out in the revision too.

Results
=======

From the stage's log (build/h9/flow/fbd_slice/logs/asap7/fbd_slice/eco/7_eco.log)::

  ECO patterns on which both netlists agree: 6041 of 16384
  ECO gates added: 847 (129 on top of an old function), rewired in place: 0, removed: 353
  ECO clock: u_field_decode/g_ctx\[0\].midpoint_q$_DFF_P_ on leaf clknet_4_9__leaf_u_field_decode\/g_ctx\[0\].ctx_clk, beside u_field_decode/g_ctx\[0\].signed_q$_DFF_P_
  ECO clock: u_field_decode/g_ctx\[1\].midpoint_q$_DFF_P_ on leaf clknet_4_2__leaf_u_field_decode\/g_ctx\[1\].ctx_clk, beside u_field_decode/g_ctx\[1\].signed_q$_DFF_P_
  ECO scan: u_field_decode/g_ctx\[0\].midpoint_q$_DFF_P_ between u_unpack/unp_field\[17\]$_DFF_P_ and u_field_port/fld_bits\[65\]$_DFF_P_
  ECO scan: u_field_decode/g_ctx\[1\].midpoint_q$_DFF_P_ between u_dequant/deq_plane\[63\]$_DFF_P_ and u_unpack/unp_row\[3\]$_DFF_P_
  max displacement            2.8 u
  ECO cells: 847 gates and 2 flops added, 0 moved, 0 resized, 353 removed
  ECO disturbance: 849 cells added or moved, against 730 (2% of 36523 instances)
  ECO nets: 11382 routed again, 9137 cells beside the changed ones

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup slack, whole slice (flow SDC, SS)
     - -14.8 ps
     - not measured (routing stopped)
   * - worst setup slack into ``u_dequant.deq_residual``
     - +85.1 ps
     - not measured (routing stopped)
   * - worst setup slack into the tile buffers' pins
     - +125.6 ps
     - not measured (routing stopped)
   * - registers changed
     -
     - 314 (88 ``deq_residual``, 76 ``ctx_base``, 74 ``ctx_offset``, 32 ``ctx_width``, the rest in
       ``u_request``, ``u_residual`` and ``u_release``)
   * - gates added, flops added, cells removed
     -
     - 847, 2, 353
   * - cells added or moved
     -
     - 849 against 730 (2% of 36,523 instances): a miss

Misses
======

- The disturbance misses its target by 119 cells. The mode decode feeds the request stage's
  start offset and the field decode's offsets, bases and widths, and the revision's synthesis
  builds those adders and selects anew, so 377 gates are copied into ``u_request`` and 288 into
  ``u_field_decode``. Rewiring old gates in place (eco_cones.py has it, switched off) cut the
  count further, but it changes every net behind the rewired gate, which nets already matched may
  rely on, and the random check found such a case. It needs the fan-out of each rewired gate
  kept out of the matches before it can be used.
- The stage's chain count printed 0 for every chain, because each scan input reaches its first
  flop through a port buffer. The walk now steps over that buffer; this run had the old walk.

On the signed-off slice
=======================

The stage then ran on the repaired slice of commit 1bf3e12, which gives SIGNOFF PASS, with the
revision's synthesis of today's tree (``make eco-synth``, then ``make eco-slice THREADS=6``)::

  ECO before slack: design 10.8 ps, u_dequant 37.7 ps, tile buffer pins 142.9 ps
  ECO registers changed: 314, added: 2
  ECO gates added: 955 (97 on top of an old function), rewired in place: 0, removed: 328
  ECO cells: 955 gates and 2 flops added, 0 moved, 0 resized, 328 removed
  ECO disturbance: 957 cells added or moved, against 757 (2% of 37870 instances)
  ECO nets: 14047 routed again, 11589 cells beside the changed ones

The two new flops went onto their context slots' clock leaf and into scan chains between
``u_field_port`` flops. Detailed routing went from 10,775 violations to 1,108 and then stopped in
its third pass with ``DRT-1231`` on ``u_link.skid_tag[2]``, a pin of an untouched cell beside a
changed one::

  [ERROR DRT-1231] Pin u_link.skid_tag\[2\]$_DFF_P_/D does not have access point
  [ERROR FLW-0957] Detailed routing stopped (DRT-1231). ...

A second run with the neighbours' margin at 4 um (``ECO_NEIGHBOUR_MARGIN=4.0``, eight threads)
routed 17,859 nets again (15,896 cells beside the changed ones), went from 11,650 violations to
1,112, and stopped at the same pin with the same error. A wider ring of rerouted nets therefore
does not reach the cause; the pin's access is blocked by the placement of a new cell beside it,
which the next attempt must find from the access-point report of that instance. Its patch differed
from the first run's (900 gates and 2 flops, 902 cells added or moved against 757) on the same
database and netlist; we have not found why the two runs differ, which also needs an answer
before the stage can be trusted to repeat. The disturbance misses the 2% goal on this database too, for the
same reason as on the trial database: the revision's synthesis rebuilds the logic behind the mode
decode, and the patch copies those cones whole.

Not run
=======

Detailed routing of the 11,382 nets was stopped in its first iteration (4,805 violations at 60%,
12.9 GB), so the slack after the ECO, the final report, the GDS and the sign-off checks ``equiv``
and ``frozen`` were not reached. They are judged with::

  signoff run signoff/fbd_slice_eco.toml --only equiv,frozen \
    -D results=build/h9/flow/fbd_slice/results/asap7/fbd_slice \
    -D synth=build/h9/tree_a1ef52a/build/flow/fbd_slice/results/asap7/fbd_slice/base/1_2_yosys.v \
    -D start=build/eco_dev/6_final.odb --out build/h9/signoff/fbd_slice_eco

The top's ECO variant (``make eco-top``) was written and not run.

Substitutions at the changed signals
====================================

Two faults of the stage were found from the dumps of the runs above (7_eco_database.txt and
7_eco_new.txt), which eco_cones.py takes without the database, in 13 s a run:

- The two runs differed because the cone search iterated a Python set of net names, whose order
  follows the interpreter's per-process hash seed. With ``PYTHONHASHSEED=0`` the same dumps gave
  764 gates, with other seeds 955 and 900. The search now sorts what it iterates, the stage fixes the
  seed, and runs with two different seeds give the same patch.
- Copying the whole cone of every changed register rebuilds the logic behind the mode decode. The
  script now first tries, for each old net in the cones of the registers that differ, to move its
  readers to one net of the revision's netlist whose value equals the old one on every pattern where
  both designs agree. A move is taken when, on the patterns of two seeds, it corrects registers,
  leaves every other endpoint as it was and is exact on both seeds for the registers it corrects, and
  when nothing reused lies behind its readers. Only the registers still wrong get their cones copied.
  A first version judged the second seed by improvement only and was caught by the final check on a
  further seed (``u_request/sel_size_error`` wrong on 2 of 16,384 patterns); since then the second
  seed must be exact. If the final check on two more seeds fails, the patch is made again from whole
  cones.

On the dumps of the signed-off slice (commit 1bf3e12)::

  ECO substitution: 2 readers of fld_raw take u_field_decode/_0574_ (211 endpoints corrected)
  ECO substitutions: 100, endpoints still to correct: 2 of 314
  ECO registers changed: 314, added: 2
  ECO gates added: 465 (75 on top of an old function), rewired in place: 0, removed: 103

The first substitution is the revision's own change in field decode (``raw`` becomes
``fld_raw & !fld_plane``); 88 more put the midpoint term on the residuals; 11 move the request
stage's start offset and flags. Of the 465 gates, 311 are in ``u_request``, where the new lead-bit
function still comes with copies of the adder bits behind it, 149 in ``u_dequant`` and 5 in
``u_field_decode``.

Routing
=======

With the new patch, routing only the changed nets and the nets of cells within 2 um stopped at the
same pin as before (``DRT-1231`` on ``u_link.skid_tag[2]/D`` in the third pass), a third time, now
with 467 new cells and 7,562 nets routed again. Routing that pin's net alone again on the same database, in a scratch run
(build/me/pintest, two threads), passed three passes without the error, so the cause lies in how the
router treats that pin beside rerouted neighbours, not in the pin alone. The stage now routes every
signal net again on its kept guides (``ECO_REROUTE=all``, as in the partitions' post-route repair);
no cell of the base revision moves. The requirement's incremental routing of what changed only is
therefore not met: all 38,034 signal nets are routed again.

Timing of the new logic
=======================

The first run that routed every net again (``make eco-slice THREADS=6``, commit 0129a7f) ended
detailed routing with no violation and gave, with extracted parasitics::

  ECO | worst setup slack, design (ps) | 10.8 | -309.2 |
  ECO | worst setup slack into u_dequant's deq_residual (ps) | 37.7 | -29.9 |
  ECO | worst setup slack into the tile buffers' pins (ps) | 142.9 | 146.2 |

The worst paths run from ``u_request/lf_k[2]`` through the old offset select into up to six new
gates before ``sel_size_error`` and ``sel_start_rel``, and the register's output had 42 readers
(288 ps of slew) once the new cones read it. Refusing to reuse nets below a slack
(``eco_cones.py --min-slack``) copies far more: 987 gates at 60 ps, 1,802 at 100 ps, 2,353 at
150 ps, against 757 allowed. The stage now gives an old net that gains two or more new readers and
ends with twelve or more a buffer for its new readers (19 nets), holds every old cell and net, and
repairs the new logic on placement parasitics (commit 6e76dd1). Two runs gave the same figures::

  ECO placed slack: design -142.1 ps, u_dequant 30.3 ps, tile buffer pins 128.1 ps
  ECO repaired slack: design -56.2 ps, u_dequant 30.3 ps, tile buffer pins 128.1 ps
  ECO cells: 486 gates and 2 flops added, 0 moved, 0 resized, 103 removed
  ECO disturbance: 488 cells added or moved, against 757 (2% of 37870 instances)
  ECO scan chain 0: 1064 registers ... chain 2: 1066 registers (both new flops) ...

The first of those runs was stopped in routing; the second's routing (three threads) was still
running at the end of the session. The -56.2 ps is a placement estimate, not a routed figure.

Routed revision and its sign-off
================================

The same stage routed to the end (``make eco-slice THREADS=3``, commit a4063f2, every signal net
routed again, no router violation), with extracted parasitics::

  ECO nets: 38034 routed again (all signal nets, on their guides)
  ECO after slack: design -63.7 ps, u_dequant -38.3 ps, tile buffer pins 144.6 ps
  ECO | cells added or moved | | 488 of 757 allowed (37870 instances) |

Placement parasitics had put the worst paths at -56.2 ps and u_dequant at +30.3 ps. The u_dequant
path (``u_unpack/unp_parity`` to ``deq_residual[7]``) is an old path of +37.7 ps in the base with
one new gate at its end (``eco_cell827``, 39.6 ps), behind old buffers that the stage holds
(``u_dequant/place3861``, a BUFx3 at 114 ps with 23 old readers and no new one).

``make eco-slice-signoff`` (``signoff run signoff/fbd_slice_eco.toml`` in the revision's copy)
then gave SIGNOFF FAIL with 27 checks passed, among them::

  equiv    4258 of 4258 registers' next states and 85 of 85 outputs proved equal to the revision's synthesised netlist
  frozen   0 changes to ports, outline, pins, pin order, clock tree and placement
  goals    eco_disturbance_pct 1.2758 (at most 2), cells_moved 0
  routing, drc, lvs, clocks, electrical, ir (0.57% on VDD, 0.52% on VSS)

and two failed::

  slack    setup/func/SS -63.7 ps, u_request/lf_slot[0] to u_request/sel_size_error (42 of 8,938 endpoints, 610.8 ps in all);
           hold at TT and FF -3.9 and -7.8 ps, u_field_port/fld_bits[63] to the new flop u_field_decode/g_ctx[1].midpoint_q's scan input
  record   runs/signoff.csv had no row for fbd_slice_eco (make record now writes it)

The stage repairs no hold, and the new flop's scan input hangs on an old net that the stage holds.
Setup and hold of the revision stay open (signoff/pending, eco-timing).

Scan shift of the revision
==========================

``make eco-scan`` runs the scan shift simulation on the revision's routed slice with each chain
held to the length that the ECO stage printed::

  chain 0: 1064 flops, not inverting, 256 bits compared
  chain 1: 1064 flops, not inverting, 256 bits compared
  chain 2: 1066 flops, not inverting, 256 bits compared
  chain 3: 1064 flops, not inverting, 256 bits compared
  SCAN SHIFT PASS

Held to the base revision's lengths instead, the same run fails (``chain 2: 1066 flops, expected
1064``, SCAN SHIFT FAIL).

Hold at the new scan input, and setup on the routed wires
=========================================================

Two changes to the stage (``make eco-slice THREADS=4``, on the same slice and netlist):

- Each new flop reads its scan chain link through a buffer of its own (``eco_scan_buffer1`` and
  ``2``, BUFx2), so that hold repair can pad that new net while the old link net stays held. Hold
  repair runs on the new nets after setup repair.
- Placement parasitics read the copied cones 70 to 80 ps faster than they came out after routing,
  so the stage now ends with a timing step on the routed patch's extracted wires
  (flow/scripts/routed_slvt.tcl, ``make eco-slice-timing``). It swaps the cells of every path
  within 25 ps of failing to their SLVT twins, in place, and times again, for up to four rounds.
  An SLVT twin has the footprint and pins of the cell it replaces, so no cell moves and no wire
  changes.

From the stage's logs::

  ECO swapped slack: design -40.1 ps, u_dequant 30.3 ps, tile buffer pins 127.5 ps   (placement parasitics)
  ECO cells: 489 gates and 2 flops added, 0 moved, 91 resized, 103 removed
  ECO disturbance: 491 cells added or moved, against 757 (2% of 37870 instances)
  ECO after slack: design -70.5 ps, u_dequant -43.6 ps, tile buffer pins 140.7 ps  (routed, extracted)
  ECO TIMING before: setup -70.5 ps, hold -5.5 ps
  SLVT swap: 274 cells on paths within 25.0 ps, share now 2.9% of 38035 cells
  ECO TIMING round 1: setup -25.6 ps, hold -5.5 ps
  SLVT swap: 11 cells on paths within 25.0 ps, share now 3.0% of 38035 cells
  ECO TIMING round 2: setup -0.5 ps, hold -5.5 ps
  SLVT swap: 5 cells on paths within 25.0 ps, share now 3.0% of 38035 cells
  ECO TIMING round 3: setup 8.7 ps, hold -5.5 ps

The step ran as flow/scripts/eco_slice_timing.tcl, which printed the ``ECO TIMING`` lines above; it
is now the generic flow/scripts/routed_slvt.tcl, the same code with its source named by
``ROUTED_ODB`` and ``ROUTED_SPEF``, which the top's last stage uses too.

The -5.5 ps of hold in the flow's own timing is at the new flop's scan enable, which the flow's
constraints leave free; both sign-off modes hold ``scan_en`` constant, so sign-off has no such
check. The routing step ran with the stage writing its result as 6_1_fill.odb; that file was
copied to 7_eco_route.odb, the name the stage now gives it, and the timing step ran on it.

``make eco-slice-signoff`` on the result passed every check but ``slack`` and ``record``, and
``slack`` failed only because the pending row for the revision's slack had nothing left to cover::

  slack    fail pending/*: nothing fails under the pending row fbd_slice_eco:slack: remove the row
  record   fail setup_slack_ns: 0.00875, recorded as -0.063718
  frozen   7 of 7 items passed
  goals    eco_disturbance_pct 1.2835 (at most 2)
  figures: setup_slack_ns=0.00875 hold_slack_ns=0.004719

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - previous run (commit a4063f2)
     - this run
   * - worst setup slack, sign-off, SS
     - +11.7 ps
     - -63.7 ps
     - +8.8 ps
   * - worst hold slack, sign-off
     - +3.5 ps
     - -7.8 ps (FF)
     - +4.7 ps
   * - worst setup slack into ``u_dequant.deq_residual`` (flow)
     - +37.7 ps
     - -38.3 ps
     - met (design +8.7 ps)
   * - cells added or moved
     -
     - 488 of 757
     - 491 of 757
   * - cells swapped to SLVT in place
     -
     - 0
     - 96 on placement parasitics (91 of them old), 290 on the routed wires

Routing is still not incremental: every signal net is routed again (``eco-routing`` in
signoff/pending).
