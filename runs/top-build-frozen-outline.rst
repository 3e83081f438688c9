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
