=================
Top routed to GDS
=================

The top of runs/top-routed-views.rst, restarted from its global route with
``make -f flow/Makefile fbd_top-orfs TARGET=route NUM_CORES=8``, then through fill, final report
and GDS at commit 46b5971. Its partitions are the unrepaired routed databases of commit 2822e54,
through their views.

Detailed route
==============

The router repeats exactly at eight threads: the first four passes gave the same counts as in the
stopped run, and it then converged.

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 12,405
     - 1,527
     - 938
     - 14
     - 7
     - 7
     - 0

It took 2 h 46 min beside a four-thread repair run, with a peak of 16.7 GB, and laid 607,991 um
of wire (M2 193,543, M4 179,933, M3 99,079, M6 90,165, M5 42,824 and M7 2,445 um).

Net names
=========

The first sign-off run stopped in Yosys on the final netlist::

    ERROR: Cannot add cell `\partition_clock_delay11065' because a signal with the same name
    was already created

The partition clock's delay and trunk buffers were inserted with one name for the cell and its
output net, which Verilog forbids in one scope. Sign-off also found those 38 nets without
parasitics, and the scan simulation's netlist failed to elaborate. The final stage now renames a
net that shares its name with a cell (flow/scripts/top_pre_final.tcl, 38 nets), and only fill,
final report and GDS ran again.

Sign-off
========

``signoff run signoff/fbd_top.toml`` on the renamed database: lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure and crossings (after the AXI constant-output, unread
input and crossing entries that this record's revision adds to the top's configuration), placement,
macros, grid, power, lvs, corners, parasitics, sdc, constrained and exceptions pass, and antenna has
nothing to judge on this kit. The verdict is OPEN. Open:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - where
   * - slack
     - setup -17.5 ps at SS (16 endpoints); hold -47.1 ps at SS, -34.4 ps at TT, -29.8 ps at FF
       (469 endpoints)
     - setup into the destination list's clock gates from the fabric reset register; hold on the
       header messages into the slices' ``hdr_msg`` pins
   * - electrical
     - slew 479 ps at SS on 127 pins
     - hold and load-slew buffers on long top nets
   * - clocks
     - port registers spread 152 ps (47 ps allowed); clock slew 191 ps at TT on 35 pins
     - link 0's reset leaf; the partition reset leaves
   * - ir
     - 5.34% on VDD, 10.9% on VSS (2% allowed)
     - the return buffer's register file of bank 3
   * - routing, drc
     - one M4 spacing violation (M4.S.1, 2 markers)
     - a VDD strap and a signal net at (427.47, 133.90) um
   * - levels
     - both partitions OPEN
     - their own full runs

Setup is much better than at global route (-70.2 ps, runs/top-routed-views.rst), and its worst
path no longer starts at link 0's gate. Hold is worse: with extracted parasitics the clock reaches the partitions'
pins later than the tree and the hold repair estimated, so the header messages that the top's
repeater launches into the slices arrive too early.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - FAIL: setup -84.3 ps at SS from ``pix3_ready`` into slice 3's link registers (248
       endpoints); hold -26.6 ps at FF on the header messages into slice 1 (1,216 endpoints);
       shift setup -587.7 ps from ``scan_en`` to the AXI reader's clock gate
   * - ``make scan``
     - PASS on the routed top, all 26 chains, and on both partitions
   * - ``make -f flow/Makefile fbd_top-targets``
     - MISS: flat skew between partitions 40.5 ps at SS and 86.9 ps at FF (30 ps). SLVT 0.7%,
       SRAM pins 832 of 832 on track, aspect 6.18:1 and channels of 6 um pass

The partition clock pins arrive at 547.7, 557.7, 569.1 and 577.1 ps for slices 0 to 3 at SS, and
at 301.8 to 388.7 ps at FF, so the spread along the trunk grows at the fast corner. We have not
yet split it into the balancing buffers' delay and the trunk's wire.

Not checked
===========

The register files take two unrelated clocks, and sign-off does not look for crossings inside them.
The IR drop was not analysed beyond the strap count over bank 3. No post-route repair ran at the
top.

What follows
============

* Balance the partition clock pins by wire at both corners rather than by delay buffers, and
  repair hold at the top on extracted parasitics.
* Post-route repair of the top for slew and setup, in the partitions' full-reroute form.
* Give the register files straps of their own. Each file is 8.4 um wide with its supply pins on
  M4, and a read of the routed database finds one M5 strap of each rail across bank 3 (pitch
  5.4 um), with one via to each of its 37 pin rows. Their macro grid in flow/scripts/top_pdn.tcl
  only connects M4 to M5.
* Move the M4 strap or the net at (427.47, 133.90) um.
