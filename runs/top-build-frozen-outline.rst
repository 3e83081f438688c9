======================================
Top build on the frozen outline
======================================

The top built on the repaired partitions of commit 1bf3e12 (their views written again, one session
a corner, from their signed-off databases), 870 x 136 um. Each attempt below was judged at
placement, the clock tree or global route, and the cause of each stop was fixed before the next.
Twelve threads for the build, four for the side trials.

The return-bus detour of the trial
==================================

The trial of the previous build (runs/top-trial-frozen-outline.rst) ended global routing at
WNS -925.6 ps, on return-bus nets with up to 658 um of guides between pins 40 um apart. A fresh
global route of that trial's placed and clock-tree database, without the repair that the flow runs
after it, with and without the register files' own M5 and M7 straps (build/me/grtx, four threads
each)::

    net                       guides, grid as built   guides, register-file straps removed
    east_ret_data[10]         321 um                  272 um
    header_ret_data[120]      66 um                   62 um
    west_ret_data[233]        88 um                   115 um
    worst setup (flow SDC)    -106.2 ps               -102.9 ps

Removing the straps gained 0.3% of M5 and M7 resources and changed little, so the grid is not the
cause. The long guides came with the repair's buffers and its incremental reroute in the crowded
band around the register-file column.

Attempts
========

.. list-table::
   :header-rows: 1

   * - attempt
     - stage reached
     - what it showed
     - what followed
   * - register files one in each quarter of the header unit's width (commit c3e5428)
     - global route
     - over 2,000 gcells still overflowing after 25 of 30 extra iterations, horizontal, at x 360-380,
       440-460 and 480-520 um, the places of three of the four register files: the return data of
       each register file crossed the others on its way to the far slices
     - back to one column (commit 29bd900)
   * - (same run) link 0's reset leaf
     - detailed placement
     - DPL-0008, DPL-0033: the leaf 2 nm over the side of its fence, a side that lay between two
       sites; the same with a 20 um fence
     - fence sides on the site grid
   * - (same run) slice 3's partition reset leaf
     - placement
     - setup -336.5 ps at SS into ``u_slice3/rst_n``: timing-driven global placement had buffered the
       path while the leaf stood in the middle of the band, and the buffers stayed there when the leaf
       moved (700 um through ten buffers)
     - the buffers on the way are taken out when the leaf moves
   * - one column, no density cap
     - clock tree
     - post-tree hold repair stopped at the buffer limit (11,344 buffers, RSZ-0060), worst -37.7 ps on
       a scan input of the command decoder
     - see the next row
   * - one column, band around it filled to at most 45% within 15 um (side trial, build/me/topB)
     - global route
     - the tree's hold repair met with 8,871 buffers; global routing ended without overflow after
       4 extra iterations (18.7% of the resources); setup after repair -166.5 ps on
       ``u_command_decoder/link_last_q[0]``
     - the cap became the default (commit b24d634)
   * - one column, placement density 0.40 (side trial, build/me/topC)
     - global placement
     - GPL-0305: the placer diverged
     - dropped
   * - link reset leaves
     - placement (read from the side trial)
     - each link's gate stood in the band above its slice, while the slice's ``pix_ready`` pin and the
       link's own pin lie on the south edge: ``pix0_ready`` climbed over the slice to the gate at
       y 97 um and came back down to y 1.6 um before reaching the command decoder
     - link leaves go to the rows under their slice (commit b24d634)

The build
=========

With the column, the density cap and the link leaves under their slices (commit b24d634), in
build/flow/fbd_top, twelve threads. Stage times: global placement 7 min 19 s, clock tree 15 min,
global route with its repair 26 min.

Placement, with placement parasitics and ideal clocks (flow SDC, SS)::

    worst setup slack +13.3 ps, no failing endpoint; 7 pins over the slew limit by up to 20.6 ps

The tree's report::

    partition clock u_slice0 ... u_slice3: registers at 812.9 to 818.9 ps; u_header: 809.5 ps
    SRAM clock u_return_buffer/g_bank[*].u_bank/u_macro: clk_core leads 45.7 to 55.9 ps,
      clk_fabric leads 61.4 to 67.4 ps (planned 40 to 60; the tree keeps a lead up to 8 ps over the
      range rather than add a 15 ps delay stage)
    Inserted 9693 hold buffers.

Global route ended without overflow (18.9% of the resources, 683,488 um). Its repair inserted 230
buffers for slew and 910 hold buffers (RSZ-0064: not every hold endpoint within the 10 ps margin).
With global-route parasitics (build/me/grt_sta.tcl)::

    setup: worst +0.4 ps (u_command_decoder/decoded_sum[12]), no failing endpoint
    hold: worst -1.0 ps (u_slice0/pix_ready), one endpoint
    slew: up to 542.9 ps against 320 ps, at the inputs of hold buffers

against WNS -925.6 ps in the trial of the previous build. Detailed routing started at 10:00 and
ended its first pass with 15,049 violations after 35 minutes (the previous build's first pass:
12,405, and the whole route took 2 h 47 min at the same thread count).

runs/fbd_top_placed.png shows this build after the clock tree (``make placed-picture``): the band's
logic gathers on either side of the register-file column above the header unit, thinner within
15 um of the column, and the band over the outer slices holds little beside the reset leaves.

Detailed routing ended with no violation after 2 h 19 min (passes: 15,049, 1,652, 1,057, 28, 4, 4,
0 violations), and the flow's final report and GDS followed. The post-route repair stage started
and was stopped at the end of the session. Sign-off's timing, clock, electrical and routing checks
on the routed database before repair
(``signoff run signoff/fbd_top.toml --only slack,clocks,electrical,routing -D variant=base``)::

    routing     0 violations, 0 opens, 0 shorts, 631,768 um of wire: passes
    slack       setup met in every mode and corner (worst +10.8 ps); hold -7.4 ps at TT (1 endpoint)
                and -31.9 ps at FF (143 endpoints, 824.1 ps in all), return-bus data into slices 0 and 2
    clocks      port skew 53.3 ps at SS against 47.2 (u_reset_control/u_core_sync/stage[2]);
                clock slew 97.0 ps at TT against 60 on 52 pins (u_return_buffer's pointer synchronizer)
    electrical  slew up to 527.5 ps against 320 at SS on 297 pins, at hold-buffer inputs

These are the misses that the top's post-route repair is there to mend (hold and slew on extracted
parasitics), except the two clock items, which need the tree.

Post-route repair of this build
===============================

``make -f flow/Makefile fbd_top NUM_CORES=12`` ran the repair stage on the routed database
(``TOP_REPAIR_REROUTE=changed``, post_route_repair.tcl as of commit b24d634, twelve threads; an
earlier start that was stopped gave the same figures up to routing)::

  REPAIR before: setup +10.8 ps, hold -31.9 ps; slew up to 527.5 ps at hold21385/A
  RSZ: 386 slew violations, 121 instances resized, 486 buffers in 355 nets; no setup violation
  RSZ: 636 endpoints with hold violations, 1,386 hold buffers, ending at -7.6 ps against the 6 ps margin
  REPAIR cells: 1872 added, 172 resized, 0 moved, 0 removed
  REPAIR cells: 14617 beside them, whose nets are routed again
  REPAIR nets: 17896 rerouted

Detailed routing of those nets left 15,421 violations after its first pass (30 min), 1,945 after
the second (41 min) and about 1,640 late in the third, where it stopped with
``DRT-1231 Pin u_request_fifo/g_entry[5].entry[30]$_DFF_P_/D does not have access point`` after
about two hours (FLW-0942). That is the same stop that routing only the changed nets met on the
slice and in the ECO. The top's repair therefore now routes every signal net again on its kept
guides (``TOP_REPAIR_REROUTE ?= all`` in flow/Makefile), as the partitions' does; that run was
not made in this session (the top's first route took 2 h 19 min at twelve threads, so about as
long again is expected), and the top's sign-off below stands on the database before repair.

Post-route repair with every net routed again
=============================================

``make -f flow/Makefile fbd_top`` ran the repair stage again with ``TOP_REPAIR_REROUTE=all``
(eleven threads; a first start at twelve threads was killed by the kernel's out-of-memory handler
in its first routing pass, while a sign-off run and the slice's ECO routing shared the machine).
Repair made the same changes as before, and routing every signal net again on its kept guides ended
clean::

  REPAIR cells: 1872 added, 172 resized, 0 moved, 0 removed
  REPAIR nets: 34337 rerouted
  DRT: 16,211 violations after pass 0 (24 min), 1,918 (35 min), 1,056 (32 min), 22 (20 min), 3, 3, 0
  DRT-0267 elapsed time = 01:57:04, peak = 21267.49 (MB)

The stage's own timing on the new routing, all corners in one session, is worse than before it::

  REPAIR after: setup -157.5 ps, TNS -816.6 ps, hold -37.5 ps; slew up to 505.7 ps (load_slew25382/A)

  Startpoint: u_return_bus/east_data[116]$_DFF_P_
  Endpoint: u_slice2 (ret_data[116])
   60.2  793.1 v u_return_bus/east_data[116]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   32.6  825.7 v hold25645/Y (BUFx2_ASAP7_75t_R)       ... ten BUFx2 hold buffers in series ...
   60.7 1193.1 ^ hold25465/Y (BUFx2_ASAP7_75t_R)
   98.1 1291.2 ^ wire25211/Y (BUFx2_ASAP7_75t_L)
  271.0 1562.2 ^ hold25466/Y (BUFx2_ASAP7_75t_R)
  131.4 1693.6 ^ load_slew25210/Y (BUFx2_ASAP7_75t_L)
   75.2 1768.8 ^ hold22385/Y (BUFx2_ASAP7_75t_R)
        -157.5   slack (VIOLATED)

The tree stage's hold repair had already put chains of BUFx2 on the return bus's data into
slice 2, and this repair added more, one of which now drives a long route (271 ps, 457 ps of
slew). Hold at the slice pins pays for the slice's own insertion delay behind its clock pin (its
flops are reached 215 to 265 ps after the pin at SS) with buffers on the top's wires, and each
buffer added on a long wire costs setup at SS more than it gains hold at FF. The fix belongs to
the clock plan rather than to repair: the slices' port registers need their clock earlier, or the
return bus's registers later, so that hold at the slice pins is met without delay on the wire.
Sign-off of the repaired database (``signoff run signoff/fbd_top.toml -D variant=repair``, stopped
after its timing, clock and power checks, before DRC and LVS had ended) agreed with the stage: setup -157.5 ps at SS on 13 endpoints into slice 2, hold -37.5 ps at FF on 19
endpoints and -0.3 ps at TT on one, slew up to 505.7 ps on 168 pins, and the same clock and IR
items as before repair.

SLVT step on the routed wires
=============================

The repaired database's setup misses lie on paths whose cells can take their SLVT twins in place,
so the top's build now ends with the step that closed the ECO's setup
(flow/scripts/routed_slvt.tcl, flow variant ``timing``), run on the repair's extracted SPEF::

  ROUTED SLVT before: setup -157.5 ps, hold -37.5 ps
  SLVT swap: 238 cells on paths within 25.0 ps, share now 2.7% of 35990 cells
  ROUTED SLVT round 1: setup 25.4 ps, hold -37.5 ps

Because the final report of the database before repair was made again at this commit (to drop the
placement blockages from its DEF, the only change), make took the repair's result as older than
its source; the step was run with ``make -o`` on the repair's database rather than repeating the
two-hour repair.

Full sign-off of the ``timing`` variant (``signoff run signoff/fbd_top.toml``, commit d9b7776)::

  OPEN  electrical   slew/func/SS: 154 pins over; worst hold15421/A 0.3958 ns (at most 0.32)
  OPEN  slack        hold/func/FF: -0.037456 ns, u_return_bus/east_data[90] to u_slice2/ret_data[90]; 22 of 13789 endpoints
                     hold/func/TT: -0.001514 ns, pix0_ready to u_slice0/pix_ready; 2 endpoints
  OPEN  clocks       port_skew/func/SS/clk_core: 0.053667 ns (at most 0.04717), u_reset_control/u_core_sync/stage[2]
                     slew/func/TT: 96.179 ps (at most 60), u_request_fifo/write_binary[2]/CLK; 46 of 5265 pins
  OPEN  ir           drop/VDD 2.5847 %, drop/VSS 2.7814 % (at most 2)
  PASS  drc, lvs, routing, levels, goals, equiv, rtl, gatesim, mutants and the rest (25 checks)
  figures: setup_slack_ns=0.025399 hold_slack_ns=-0.037456 cell_area_um2=5003.5

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - before repair
     - repaired, every net routed again
     - with the SLVT step
   * - setup at SS
     - +10.8 ps
     - -157.5 ps (13 endpoints)
     - +25.4 ps
   * - hold at FF
     - -31.9 ps (143 endpoints)
     - -37.5 ps (19)
     - -37.5 ps (22)
   * - hold at TT
     - -7.4 ps (1)
     - -0.3 ps (1)
     - -1.5 ps (2)
   * - slew over 320 ps at SS
     - 297 pins, up to 527.5 ps
     - 168 pins, up to 505.7 ps
     - 154 pins, up to 395.8 ps
   * - clock slew over 60 ps at TT
     - 52 pins
     - 46 pins
     - 46 pins

The ``timing`` variant is the top of record. Its scan shift passes through all 26 chains, ``make
-f flow/Makefile fbd_top-targets`` meets every target (SLVT share 2.6%, partition skew 27.3 ps
at SS and 20.4 ps at FF), and ``make clock-report`` gives flat skew between partitions of 28.6 ps
at SS and 23.0 ps at FF and register-file leads of 45.2 to 60.3 ps at SS. The stage swapped hold
buffers on setup-critical port paths too (``pix0_ready``'s chain is SLVT now), which costs hold
there; a later step should keep hold buffers out of the swap.

Flat timing (``make flat-timing``) on this top meets setup at SS (+25.2 ps) and misses hold at FF
by 41.1 ps on 258 endpoints, where the top's own sign-off sees the same pins within 1.5 ps. On
``pix0_ready`` into slice 0's ``u_link.skid_valid``, flat timing puts the register's clock at
615.3 ps at FF, while the slice's timing view counts its clock pin (403.3 ps) plus its own
insertion at FF without derates or the top's clock pin slew. The views are nominal, so the top's
hold at partition pins is optimistic by up to about 40 ps, and the top needs that margin on paths
into the partitions, or views that carry it.
