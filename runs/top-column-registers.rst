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
