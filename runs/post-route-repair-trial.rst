=========================
Post-route repair, first runs
=========================

``make -f flow/Makefile fbd_slice-repair`` and its header-unit twin, six threads each, side by
side, on the routed databases of the partitions' full run at commit 2822e54 (the runs that the
top's views and the partitions' sign-off use). The stage, flow/scripts/post_route_repair.tcl,
extracts the routed database in a session of its own, reads the SPEF at both corners and the flow
SDC with the tree built, repairs slew, setup (5 ps margin) and hold (6 ps margin), legalizes the new
and resized cells with every other cell locked, and routes again the nets they touch and the nets
of every cell within 2 um of them.

.. list-table::
   :header-rows: 1

   * - figure
     - fbd_slice
     - fbd_header
   * - setup before (flow SDC, SS)
     - -14.8 ps, TNS -229.5 ps
     - -13.1 ps, TNS -174.0 ps
   * - hold before (FF)
     - +3.9 ps
     - +1.9 ps
   * - repair's own estimate after
     - -8.0 ps (93 endpoints repaired, 76 left; RSZ-0062), 3 slew repairs, 5 hold buffers
     - -1.8 ps, 16 hold buffers
   * - cells
     - 14 added, 6 resized
     - 19 added, 44 resized
   * - nets routed again
     - 2,096 (1,373 neighbouring cells)
     - 6,306 (4,112 neighbouring cells)
   * - detailed routing
     - 6,182, 506, 311, 106, 90 and 90 violations in iterations 0 to 5; killed by the kernel in
       iteration 6 at 29.1 GB (exit 137), with the header unit's repair beside it
     - stopped by hand at 30% of iteration 0 (13.1 GB)

Diagnosis
=========

* The repair itself gains: about 7 ps in the slice, whose last paths run from ``ret_valid`` into
  the payload buffer's write pointer and SRAM address, and 11 ps in the header unit.
* Rerouting every net of every cell within 2 um of a change takes a third of the slice's nets and
  half of the header unit's, so the router redoes most of the block. The slice's routing stalled
  at 90 violations, and its memory tripled in the last iteration.
* The header unit's repair was stopped so that the top could start on views from the partitions'
  unrepaired databases, which the partitions' sign-off runs also read. A repaired partition then
  needs new views and a new top run.

Full reroute on kept guides
===========================

The second version of the stage (commit a2f2601) takes every signal net's wires away after the
incremental global route and keeps the guides, so that the router works as in a fresh route
(``REPAIR_REROUTE=all``). It also gives a BUFx2 to every output port that a register drives
directly, which finds exactly the header unit's four scan outputs (none in the slice). We ran
``REPAIR_REROUTE=all make -f flow/Makefile fbd_header-repair NUM_CORES=4`` beside the top's
detailed routing, then ``signoff run signoff/fbd_header.toml -D variant=repair``.

.. list-table::
   :header-rows: 1

   * - figure
     - header unit, routed (commit 2822e54)
     - header unit, repaired
   * - setup at SS (sign-off)
     - -13.1 ps, 45 endpoints
     - -8.0 ps, 4 endpoints (17.2 ps in all)
   * - hold at FF (sign-off)
     - +1.9 ps
     - +5.8 ps
   * - slew
     - 346 ps on 7 pins
     - within 320 ps (2 buffers)
   * - scan output port buffers
     - missing on 4 ports
     - present
   * - cells
     - n/a
     - 22 added (4 port, 2 slew, 16 hold buffers), 41 resized (35 of them to a faster Vt)
   * - detailed routing, 4 threads
     - n/a
     - 10,568, 1,243, 922 and 19 violations in iterations 0 to 3, then 0; about two hours beside
       the top's routing

Sign-off of the repaired database fails only on the pending row for slew, which no longer has
anything to cover, and stays open on setup. The last four paths run from the fill table's
``cand_next_group`` to ``entry_row``: the repair's own estimate was -1.8 ps before rerouting, and
the new routing costs about 6 ps of it, since every net takes a new route.

The slice's run of the same version (14 cells added, 6 resized, 37,124 nets rerouted) left 13,733
violations after the router's first pass. It ran at low priority beside the top's sign-off, and we
stopped it in the second pass (7,934 violations at 70%) so that the top's runs could finish, so
the slice has no repaired database.

What follows
============

The stage stays out of a level's build in this pass, because the top's views and GDS come from
the unrepaired databases. Next: the repair in the build of both partitions, with a setup margin
that covers what the reroute costs, ahead of the views.
