=====================================
Build on the latest RTL, empty folder
=====================================

The build folder was lost with its machine, so every level was built again from the committed files
on the RTL of commit d4e6b18, which holds the mends of the aligner deadlock and the other decode
faults (runs/decode-rate-mends.rst). The slice ran at twelve threads and the header unit at six, side
by side, as in their last builds, so that both repeat exactly.

Partitions
==========

``make -f flow/Makefile fbd_slice-abstract NUM_CORES=12`` and ``fbd_header-abstract NUM_CORES=6``
took about 1 h 25 min and 2 h 43 min from synthesis to their views. Both repeat their last figures::

    fbd_slice  ROUTED SLVT port register clocks: setup 6.5 ps, hold 5.6 ps
    fbd_header ROUTED SLVT last round: setup 3.7 ps, hold 5.0 ps

=============  ==================================  =========  =========  ==============
level          sign-off                            setup      hold       scan shift
=============  ==================================  =========  =========  ==============
slice          SIGNOFF PASS, 29 checks             +6.5 ps    +5.6 ps    PASS, 4 chains
header unit    SIGNOFF PASS, 29 checks             +3.8 ps    +5.0 ps    PASS, 4 chains
=============  ==================================  =========  =========  ==============

Revision's slice: hold at FF
============================

``make eco-slice THREADS=10`` repeated the last ECO exactly: 255 gates and 2 flops added, 257 cells
of 706 allowed, and its routed SLVT step read setup +10.3 ps and hold -1.2 ps. The hold miss is on
``scan_in[3]`` into ``u_residual/res_moved``'s scan input at FF. The ECO reroutes every signal net,
and the path's five hold buffers, all SLVT, came out a little faster than on the base slice::

    0.00  161.40 v input external delay
    8.32  170.43 v hold5249/Y (BUFx2_ASAP7_75t_SL)
    8.34  178.77 v hold5198/Y (BUFx2_ASAP7_75t_SL)
    ...
          212.62   data arrival time            -1.2 ps slack (VIOLATED)

The ECO's timing step now ends with a hold step (``flow/scripts/routed_hold_vt.tcl``), which gives a
data buffer on the worst hold path its next slower twin, SLVT to LVT to RVT, one swap at a time,
and keeps a swap only where hold improves and setup holds. Like the SLVT step it moves no cell and
changes no wire. It aims at 2 ps in the flow, since sign-off had read 0.5 ps below the flow::

    ROUTED HOLD VT hold5249 takes BUFx2_ASAP7_75t_L: setup 10.3 ps, hold -0.2 ps
    ROUTED HOLD VT hold5249 takes BUFx2_ASAP7_75t_R: setup 10.3 ps, hold 1.7 ps
    ROUTED HOLD VT hold5198 takes BUFx2_ASAP7_75t_L: setup 10.3 ps, hold 2.7 ps

=========================  ==================  ================================
revision's slice           before              after
=========================  ==================  ================================
sign-off                   FAIL on slack       SIGNOFF PASS, 29 checks
setup at SS                +10.3 ps            +10.3 ps
hold at FF                 -1.7 ps             +2.1 ps
scan shift                 PASS                PASS
=========================  ==================  ================================

The revision's header unit, signed off inside the revision's copy on the base layout, gave SIGNOFF
PASS (28 checks).

Top
===

``make -f flow/Makefile fbd_top NUM_CORES=12`` on the new views. Synthesis, floorplan and placement
ran as before. Detailed placement met setup with 18.3 ps to spare (35.9 ps on the earlier views).

- Tree stage (28 min): the partitions' branches ended 8.2 ps apart at SS and 10.0 ps at FF. Its hold
  repair inserted 12,705 buffers and stopped short of its 25 ps aim at -53.6 ps on
  ``u_reset_control/fabric_down_tree_rst_n``'s scan input (RSZ-0064). Before it, the setup
  report on estimated wires named the destination list's clock-gate enables at up to -121.6 ps,
  which the tree stage's repair does not count as setup.
- Global route: no overflow (20.1% of the resources, 737,950 um).
- The global route's setup repair stopped at -100.0 ps (TNS -4,506.7 ps, RSZ-0062) on
  ``u_command_decoder/link_last_q[0]``, the ``pix0_ready`` port register whose path failed on the
  earlier views too (-122.7 ps). Its hold repair took 73 minutes (4,404 s) from -78.7 ps on the
  return bus's ``west_data`` registers and inserted only 16 buffers, ending at -1.5 ps against its
  25 ps aim (RSZ-0064).
- The stage's own repair script then read setup -100.0 ps, hold -20.1 ps and 12 slew violations,
  and its design repair inserted 78 buffers in 46 nets. The global route that followed ended with
  one overflowed tile in the band at (428.6, 119.7) um, beside the return buffer's bank 1 and the
  AXI reader (capacity 6, usage 7), and the flow stopped::

      [ERROR GRT-0116] Global routing finished with congestion.

A probe of the tree stage's database with its own global route (not the flow's repairs) named the
same groups at setup: the core reset leaf of link 0 (-212.0 ps), ``link_last_q[0]`` and
``link_last_q[1]`` (-161.3 and -105.3 ps) and the destination list's clock-gate enables and head
pointer (-85 to -100 ps). The top does not close on this placement. The command decoder's link
registers need their path from the south ports cut, and the destination list's gate enables need
timing repair that counts them.

Detailed routing, the routed timing step and the top's sign-off were not reached, so neither revision's top, flat timing,
the top's scan shift, the clock report nor the hand-off views are on this RTL. The layout of record
for those stays the top from the flow of commit 7592734 on the RTL and partitions of commit
4a2841c, whose RTL still has the faults mended since.

Release runs
============

``signoff run --release`` of the header unit gave SIGNOFF PASS (29 checks) when run alone. Its first
run, beside two other release runs, the top's build and a global-route probe, failed bench: the
skewed case had no verdict after 10 minutes, where it takes 2.4 s alone. The two release runs
beside it were killed by the kernel for memory before their end, so the slice's and the
revision's slice's release runs were made again one at a time. Alone, the slice's
release run and the revision's slice's release run each gave SIGNOFF PASS (29 checks).
