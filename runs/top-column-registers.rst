Top: return-buffer registers held at the register files' pins, and the clocks' last balance
==========================================================================================

Session of 2026-12-27, sign-off 1.6d, partitions of record (runs/partitions-rebuild.rst).

The column's crossings at placement
===================================

The top's build on the partitions of record stopped in its global route, which spent 31 minutes
clearing overflow over the register-file column's west pair and detoured the return data round it
(runs/top-rebuilt-partitions.rst). We counted, on the placed databases, the nets whose pins lie on
both sides of a cut through bank 1 (x = 423.3 um), and where the return bus's registers stood.

Each of the 256 bits of a beat leaves its register file from the pin column of its bank, is taken
by a register of the return bus (``header_data``, which also feeds the header unit's pins) through a
gate that clears lost beats, and goes on to a west register for slices 0 and 1 and an east one for
slices 2 and 3. Every bit must cross the column once. Wire length does not care on which side the
first register stands, so the placer put them on either side: on the build, 54 of bank 1's 64 first
registers stood west of the column, while bank 1's pins face the middle channel, so those bits
crossed a register file to reach their register and crossed it again to reach the east registers.

.. list-table::
   :header-rows: 1

   * - placement
     - nets across bank 1
     - bank 1's first registers (west / channel)
     - bank 2's first registers (west / channel / east)
   * - first build on the partitions of record
     - 634
     - 54 / 9
     - 9 / 18 / 33
   * - trial (header unit's earlier views)
     - 402
     - 13 / 42
     - 0 / 4 / 57

The fix
=======

Before the first global placement, ``flow/scripts/top_return_buffer_registers.tcl`` puts the
register of each read-data bit, and the gate between pin and register, in the rows beside that
bit's pin, two bits to a row, and the register that drives each write-data bit beside its pin in the
same way. They are held (FIRM) through both global placements, so the I/O placer and the placer
see them there, and the reset-leaf step after global placement releases them for legalization.
Holding only the registers was not enough: in one placement at ten threads, the gates stayed
free and the channel's density spread bank 1's and bank 2's gates from x = 300 to 490 um (683
nets across bank 1), so the gates are held as well.

Placed, with the placed report's global route (``make -f flow/Makefile fbd_top-report``, three or
four threads):

.. list-table::
   :header-rows: 1

   * - placement
     - nets across bank 1
     - guides through the west register file (M2 / M4 / M6)
     - global route
     - wire (um)
     - setup at SS (ps)
   * - first build, registers free
     - 634
     - 222 / 194 / 300
     - 16 extra iterations, 3 min 20 s
     - 668,822
     - +4.7
   * - registers held, four threads (trial)
     - 397
     - 166 / 131 / 177
     - 11 extra iterations, 1 min 31 s
     - 614,088
     - +48.1
   * - registers and gates held, ten threads (the build)
     - 408
     - 143 / 116 / 177
     - 12 extra iterations, 1 min 43 s
     - 614,775
     - +38.8

The clocks' last balance
========================

On the routed trial top the partitions' registers stood 64.4 ps apart at SS and 47.5 ps at FF (read
as clock pin arrival plus the view's insertion). The branches were matched at the tree stage in
whole stages, before the gate and SRAM taps, and routing parted them further: the common point's net
spread 87 um each way, and its west leg, over the register-file column, reached slices 0 and 2
about 30 ps after the east leg reached the others.

``flow/scripts/partition_branches.tcl`` gives each branch's own buffers a faster or slower twin of
the same footprint (SL, L, R), one at a time on the branch that is latest or earliest at either
corner, until the larger of the two corners' spreads is at most ``PARTITION_BRANCH_AIM`` (10 ps).
No cell moves and no wire changes. It runs at the end of the tree stage and again in the routed
top's timing step, on the extracted wires. On the routed trial top it took 13 swaps to 20.2 ps at SS
and 20.8 ps at FF, setup from +12.5 to -0.8 ps and hold unchanged at +0.8 ps, after which the step's
hold-buffer swaps took setup back to +12.5 ps.

Registers at ports are clocked near their clock's mean by two steps (``clock_leaves_lib.tcl``):
at the tree stage, every register on a port path clocked more than the sign-off's limit less
``PORT_REGISTER_MARGIN`` (30 ps) after the mean moves to an earlier clock net by its own lateness,
and in the routed timing step the clock driver of every one still more than the limit less 5 ps off
takes its next faster or slower twin. The register list is read from the paths that start or end
at ports, leaving out scan shift. These replace the lists of named registers that earlier builds
kept.

The build
=========

``make -f flow/Makefile fbd_top-orfs`` stage by stage from placement (synthesis and floorplan of the
build on the partitions of record, flow of commits ca864b0 and 3d5b8f6; placement at ten threads,
the tree stage and global route at twelve):

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree stage, first run
     - stopped in hold repair with RSZ-0060 at 13,313 buffers (45% cap). The port-register step
       had also counted the reset synchronizers' recovery checks as port paths and moved their
       registers up to 79 ps earlier; such a register is not one that sign-off's port check reads,
       so the step now reads setup checks only, and the cap went to 50%
   * - tree stage (25 min)
     - port registers read from setup checks only: 71 of the core clock, 6 moved (the command
       decoder's ``link_last_q[0..3]``, ``cmd_ready_q`` and ``command_valid``, 65 to 91 ps
       earlier); hold repair 13,374 buffers (50% cap), worst hold +9.1 ps against its 25 ps
       margin; the branches from 27.8 / 17.4 ps to 9.9 / 9.8 ps in 9 swaps. Read with the clock
       on M5: setup +0.9 ps, hold +7.7 ps, partition pins 570.8 to 586.6 ps
   * - global route (18 min 49 s)
     - overflow cleared in 2 min 10 s (12 extra iterations, against 31 minutes on the first build),
       700,220 um; repair from -92.0 ps to +0.2 ps of setup; after the hold repair and design
       repair again, setup -1.0 ps, hold +16.5 ps and no slew violation on its own estimate
   * - detailed route (fourteen threads, 2 h 5 min)
     - 15,085 violations after the first pass, 94 after the fourth, 0 after the eighth; peak
       21.3 GB
   * - routed SLVT step
     - setup +10.2 ps and hold +0.3 ps on the extracted wires before it; the branches from 29.6 /
       27.9 ps to 14.8 / 15.9 ps in 6 swaps with timing unchanged; two port registers of the
       core clock still over the limit less 5 ps on its own reading (the command decoder's
       ``link_last_q[2..3]``, 59.2 ps after the mean), whose clock driver took its SLVT twin;
       one slew violation left (the driver keeps its flavour for the partitions' hold floor)

Sign-off
========

``signoff run signoff/fbd_top.toml --record --out build/signoff/fbd_top`` on the timing variant:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - verdict
     - SIGNOFF FAIL, 27 checks passed; failed: clocks; open: electrical
   * - slack
     - setup +10.2 ps at SS (func), hold +2.9 ps at FF, 28,386 timed endpoints
   * - DRC, LVS, routing, IR drop
     - pass; 0 router violations; static IR drop 1.968% (13.8 mV)
   * - clocks
     - ``u_reset_control/u_fabric_in_core_sync/stage[2]`` 62.0 ps after the core clock's
       port-register mean at SS (47.2 allowed; 49.5 at TT), 1 of 76; clock slew 68.7 ps at TT on
       ``cmd_ready_q`` and ``command_valid`` (60 allowed), the two registers that the tree stage
       hooked onto a clock net 50 um away
   * - electrical
     - slew 320.9 ps on ``u_slice3/hdr_msg[102]`` at SS (320 allowed), in the pending list
   * - area, wire
     - cells 5,082.0 um2, 37,313 placed cells, 650,958 um of wire, SLVT 1.5% (``make -f
       flow/Makefile fbd_top-targets``)

``make clock-report``: flat skew between the partitions 13.4 ps at SS and 19.1 ps at FF (30 ps
allowed), partition pins 549.5 to 563.1 ps at SS. It fails the top's SRAM read-clock leads: banks 1
to 3 at 61.4, 5.8 and 23.8 ps against 40 to 60 ps (write clocks 43.4 to 46.5 ps). The tree stage had
them at 47.7 to 52.2 ps; its port-register step then hung ``link_last_q[2]`` and ``link_last_q[3]``
on bank 2's SRAM clock delay net, whose delay buffer now drives wire to the command decoder.

``make flat-timing``: FLAT PASS, func setup +10.2 ps at SS, hold +0.3 ps at FF in both modes, shift
setup +519.9 ps.

The revision's top (``make eco-top eco-top-signoff``, the same database with the revision's slice
views): the same clock and electrical items, and hold -0.3 ps at FF on one path, the message
repeater's ``west_msg[224]`` into slice 1's ``hdr_msg[224]``.

What is left and why
====================

- The port-register step reads setup checks only, and sign-off's port check counts a register whose
  reset comes from a port too: the fabric reset's synchronizer in the core clock is such a
  register. Its hooks may take any tree net within twice the leaf radius, which gave two registers
  a 50 um clock wire (68.7 ps of slew at TT) and two others a bank's SRAM clock delay net. The next
  version should count such registers, keep to the leaf radius or drive a far register through a
  buffer of its own, and leave out nets that clock a register file. Not tried on this build,
  since each try is a new tree and routing (about 3 hours).
- The slew pin needs a stronger driver or a buffer, and its net routed again.
- The hand-off views of the top and both manifests were not written from this build.

Commands
========

::

    make -f flow/Makefile fbd_top-orfs TARGET="clean_place place" NUM_CORES=10
    make -f flow/Makefile fbd_top-orfs TARGET=cts NUM_CORES=12
    make -f flow/Makefile fbd_top-orfs TARGET=grt NUM_CORES=12
    make -f flow/Makefile fbd_top-orfs TARGET=route NUM_CORES=14
    make -f flow/Makefile fbd_top-orfs TARGET=finish NUM_CORES=14
    make -f flow/Makefile build/flow/fbd_top/results/asap7/fbd_top/timing/6_final.odb NUM_CORES=12
    signoff run signoff/fbd_top.toml --record --out build/signoff/fbd_top
    make clock-report flat-timing eco-top eco-top-signoff
    make -f flow/Makefile fbd_top-report BUILD=... FLOW_VARIANT=...   # placed trials
