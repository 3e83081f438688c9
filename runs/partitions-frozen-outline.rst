==========================================
Partitions on the frozen outline, repaired
==========================================

Both partitions were built from synthesis to GDS on the outline fixed at RTL freeze (slice 168 x
92 um, header unit 166 x 92 um) with the RTL of commit 57819b0 and the flow of commit 1bf3e12,
six threads each, side by side::

    make -f flow/Makefile fbd_slice NUM_CORES=6
    make -f flow/Makefile fbd_header NUM_CORES=6

The level target now ends in the post-route repair stage (flow variant ``repair``), which
sign-off, scan, the targets and the views read.

What changed in the flow
========================

- Ahead of setup repair after the tree and again after routing, every logic cell on a path within
  25 ps of failing takes its SLVT twin (``slvt_critical.tcl``). The twin has the same footprint
  and pins, so nothing moves. On the header unit's routed database of commit 2822e54 this alone
  took setup from -8.0 to -3.7 ps.
- The SRAM clock pins aim at 52 to 60 ps of lead at the tree, since the routed leads of the last
  build came out 2 to 12 ps shorter than the tree's estimate, and a tap that leads by more gets
  delay ahead of the pin buffer.
- The slice's return-bus inputs are registered at its pins (commit 57819b0), which takes the
  slice's worst path, ``ret_valid`` into the payload buffer's write pointer, off the port.

The first start stopped after the tree with ``EST-0104 inconsistent parasitics state``: the
resizer refuses parasitics from before a cell swap. The swap now ends by estimating them again
(after routing, by reading the extracted SPEF again), and both runs were started again from the
tree.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - header unit
   * - SLVT swap after the tree
     - 318 cells, 1.3%
     - 2,466 cells, 10.0%
   * - hold buffers after the tree
     - 3,583
     - 2,934
   * - global route: WNS (flow SDC), overflow
     - +0.3 ps, 0
     - +0.6 ps, 0
   * - detailed route: violations by pass
     - 14,080, 2,387, 1,693, 46, 1, 1, 0 (47 min)
     - 10,418, 1,317, 962, 23, 1, 1, 0 (53 min)
   * - routed, before repair (flow SDC)
     - -8.8 ps, TNS -30.6 ps
     - -1.9 ps, TNS -8.1 ps
   * - repair stage
     - 223 cells to SLVT, 10 added; every net routed again
     - 252 cells to SLVT; every net routed again
   * - sign-off setup at SS, hold at FF
     - +11.7 ps, +3.5 ps
     - +6.1 ps, +6.1 ps
   * - utilization (cells, taps and SRAMs over the core)
     - 47.0% (limit 46%)
     - 51.6% (limit 52%)
   * - SRAM clock leads at SS (``make clock-report``)
     - 47.4 to 48.4 ps
     - 38.2 to 40.9 ps (two under 40)

The first full sign-off run of each failed only on its pending rows, which no longer had a miss
under them (slack and electrical), and on the record, whose figures were those of the old
outline. The rows came out and ``make record`` took the new figures. The second full run of each::

    SIGNOFF PASS fbd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbd_header: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``tests/scan/scan_shift.sh`` passes on both repaired databases (slice 4 x 1064 flops, header unit
1193 and 1194 flops a chain), and ``make fourstate`` passes.

Utilization
===========

The slice stands at 47.0% against 46%. Of its 7,086 um2, the hold buffers take 283 um2 (3,879
buffers), of which 1,498 sit on the header-message inputs into the message queue's four slots and
971 on the payload buffer's read data into the window. The first come from the partition's 10%
input hold floor with the flow's 10 ps hold margin, the second from the SRAM's lead, which helps
its write pins and costs its read data. The return-bus register added 258 flops (about 85 um2).
The header unit is within its limit.

A trial of the slice's clock-tree step on the same placement with ``HOLD_SLACK_MARGIN=4`` in place
of 10 (build/me/slicehold) found 2,233 hold endpoints in place of 2,977 and inserted 2,506 hold
buffers in place of 3,583, about 78 um2 less, half of the 154 um2 over the limit. The margin covers
what a block loses in flat timing (4 to 6 ps), so it cannot go lower on its own; sharing the
header-message inputs' hold padding ahead of their four slot registers is the next lever.

Scan order and hold buffers
===========================

A later count on the repaired slice's database found the hold buffers elsewhere than the paragraph
above says. Of its 4,020 hold buffers (293 um2, 3,583 from the tree stage and 437 from routing),
3,269 drive scan inputs only, and tracing the chains puts 3,475 on scan links. The 1,491 counted in
the message queue are links between its slot registers (``slot_msg[578]`` to ``slot_msg[882]``,
for example), and the 973 in the window are the window's own links; none sits on the
header-message inputs or on the payload buffer's read data. The chains are stitched by location
before the tree exists, so most links join registers under different clock gates. After the tree
a link within one clock leaf needed no hold buffer (1,008 links), a link between leaves of one
branch 0.29 on average (376) and any other link 1.08 (2,820).

A study in a separate folder stitched each chain again after the tree, through the leaves of one
branch before the next, keeping each chain's registers, length and ends. From the slice's own
placement, single-threaded, with the flow's own reports:

.. list-table:: Slice tree stage, chains stitched again by clock leaf
   :header-rows: 1

   * - 
     - as built
     - stitched by leaf
   * - utilization at the tree stage
     - 46.80%
     - 45.39%
   * - hold buffers (endpoints)
     - 3,583 (2,977)
     - 664 (455)
   * - setup at SS, hold at FF (tree stage)
     - +19.7 ps, +6.2 ps
     - +19.6 ps, +8.0 ps
   * - scan links between leaves, scan wire
     - 3,233, 11.8 mm
     - 511, 17.5 mm
   * - utilization at global route, overflow
     - not measured
     - 45.48%, 0

The same list-driven pin buffer that the top now uses for its register files (``cts_sram_clock.tcl``)
put the header unit's four SRAM clock leads at 58.9 to 61.7 ps at the tree stage with a range of
56 to 64 ps, against 46.3 to 53.3 ps before and 38.2 to 40.9 ps routed; setup and hold after the
tree stage's repair did not change.

Both changes in a full build (study folder)
-------------------------------------------

Both changes went into the flow for the partitions' next build (commit fe010ea), with the escaped
name lookup of the SLVT swaps on in every step. Before that commit, a study folder built both
partitions from the flow with both changes, from synthesis, side by side at four threads each:

.. list-table:: Partitions built with the scan order by clock leaf and the header's pin buffer list
   :header-rows: 1

   * - 
     - slice
     - header unit
   * - stages reached
     - through the post-route repair, 2 h 13 min
     - detailed route; the repair was stopped in its detailed route to free memory for the top
   * - routed utilization (``fbd_slice-check`` on the repaired database)
     - 45.5% (target 46%; 47.0% on the partitions of record)
     - not measured
   * - flow timing after the repair
     - setup +6.8 ps, hold +6.5 ps
     - not reached
   * - SRAM clock leads at SS (``clock_report.tcl``, routed database before repair)
     - not measured
     - 49.2 to 52.5 ps (38.2 to 39.8 ps on the partitions of record)
   * - scan shift (``tests/scan/scan_shift.sh fbd_slice``)
     - all four chains pass
     - not run

Neither study database was signed off, the top was not built on them, and the mode-11 ECO's splice
into re-stitched chains (``eco_slice.tcl``) was not tried; the partitions of record stay those of
commit 1bf3e12 until the next build.

Not checked
===========

The top was not built on these partitions in this run, so flat timing and the flat skew were not
measured on them.
