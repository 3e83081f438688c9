====
Runs
====

One row a run that decided something, newest last. Figures at SS with OCV, scan, clock gates and
30 ps setup uncertainty. Hold is at ideal clocks before the tree, and at FF once the tree is built.
Routed rows give the sign-off command's figures, where TNS is the sum over failing endpoints. Area
is cells, taps and macros unless the row says cells. The records beside this table give the
tool's lines, the diagnosis and what followed.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - header, first RTL
     - fbd_header
     - placement
     - -145.5
     - n/a
     - n/a
     - 0
     - not run
     - n/a
     - partitions-placement, scan enable budget
   * - header, placement repair
     - fbd_header
     - placement
     - -6.2
     - -54.9
     - n/a
     - 0
     - not run
     - 6,680 (63.6%)
     - partitions-placement, placement repair
   * - plan's outline, commit 509183e
     - fbd_slice
     - placement
     - -1.0
     - -1.4
     - -35.1
     - 0
     - not run
     - 6,503 (62.5%)
     - partitions-placement
   * - plan's outline, commit 509183e
     - fbd_header
     - placement
     - -14.0
     - -239.1
     - -1.3
     - 0
     - not run
     - 7,221 (69.4%)
     - partitions-placement
   * - header clock-tree trial
     - fbd_header
     - clock tree, stopped
     - -139.4
     - -89,226
     - n/a
     - n/a
     - not run
     - n/a
     - partitions-placement, clock tree trial
   * - outline trial 160 x 88 um
     - fbd_slice
     - placement
     - -5.7
     - -7.9
     - -34.9
     - 0
     - not run
     - 6,473 (47.1%)
     - slice-outline-trial
   * - 162 x 92 um, commit d912205
     - fbd_slice
     - placement
     - -15.2
     - -26.1
     - -34.9
     - 0
     - not run
     - 6,465 (44.5%)
     - partitions-placement
   * - 160 x 92 um, commit d912205
     - fbd_header
     - placement
     - -4.3
     - -31.0
     - -0.3
     - 0
     - not run
     - 7,238 (50.4%)
     - partitions-placement
   * - top, views of the placed partitions
     - fbd_top
     - placement
     - +6.8
     - 0
     - -5.2
     - 0
     - not run
     - 3,490 own logic, band 10.2%
     - top-placement
   * - clock-tree trial
     - fbd_slice
     - clock tree, repaired
     - -77.8
     - -958
     - -20.6 (fast)
     - n/a
     - not run
     - +5.0%
     - clock-tree-trial
   * - clock-tree trial
     - fbd_header
     - clock tree, repaired
     - -96.7
     - -7,241
     - -26.4 (fast)
     - n/a
     - not run
     - +4.3%
     - clock-tree-trial
   * - clock tree, gates on registered terms
     - fbd_slice
     - clock tree, repaired
     - -53.1
     - -6,035
     - -26.4 (fast)
     - n/a
     - not run
     - n/a
     - partition-clock-trees
   * - clock tree, + input hold floor and pixel link
     - fbd_slice
     - clock tree, repaired
     - -39.9
     - -4,037
     - +9.8 (fast)
     - n/a
     - not run
     - 48% util.
     - partition-clock-trees
   * - clock tree, same changes
     - fbd_header
     - clock tree, repaired
     - -15.2
     - -225
     - +10.0 (fast)
     - n/a
     - not run
     - 55% util.
     - partition-clock-trees
   * - first route, commit c05a915 and floor
     - fbd_slice
     - GDS, sign-off of layout and timing
     - -35.9
     - -3,633
     - +3.4
     - 0
     - 0 (deck)
     - cells 4,684
     - partition-clock-trees, the first route
   * - first route, same clock tree
     - fbd_header
     - GDS, sign-off of layout and timing
     - -38.6
     - -3,443
     - n/a
     - 0
     - 0 (deck)
     - n/a
     - partition-clock-trees; IR 1.57%
   * - routed, commit f952e33
     - fbd_slice
     - GDS, full sign-off
     - -17.7
     - -115
     - +2.0
     - 0
     - 0 (deck)
     - cells 4,592, 47.6% util.
     - partition-clock-trees
   * - routed, commit f952e33
     - fbd_header
     - GDS, full sign-off
     - -40.4
     - -6,589
     - +4.4
     - 0
     - 0 (deck)
     - cells 4,564, 55.0% util.
     - partition-clock-trees; IR 1.59%
   * - top clock-tree trial, trial views
     - fbd_top
     - clock tree, stopped in hold repair
     - -412 (flow SDC)
     - n/a
     - -194
     - n/a
     - not run
     - n/a
     - top-clock-tree-trial

   * - top clock trunk, views of commit f952e33
     - fbd_top
     - clock tree, repaired
     - -86.4 (flow SDC)
     - n/a
     - +10.0
     - n/a
     - not run
     - n/a
     - top-clock-trunk
   * - top trial on clock-tree views, commit 2822e54
     - fbd_top
     - global route, repaired
     - -530.3 (flow SDC, scan ports)
     - -6,364
     - -26.4
     - 0
     - not run
     - n/a
     - top-trial-tree-views
   * - routed, commit 2822e54
     - fbd_slice
     - GDS, full sign-off
     - -14.7
     - -223
     - +3.9
     - 0
     - 0 (deck)
     - cells 4,597, 47.6% util.
     - post-route-repair-trial
   * - routed, commit 2822e54
     - fbd_header
     - GDS, full sign-off
     - -13.1
     - -174
     - +1.9
     - 0
     - 0 (deck)
     - cells 4,374, 53.7% util.
     - post-route-repair-trial; IR 0.76%
   * - post-route repair, commit 2822e54
     - fbd_slice
     - detailed route, killed at 29 GB
     - -8.0 (estimate)
     - n/a
     - n/a
     - n/a
     - 90 (router)
     - n/a
     - post-route-repair-trial
   * - top on routed views, commit 7e9acdd
     - fbd_top
     - global route, stopped with overflow (layer adjustment 0.5)
     - n/a
     - n/a
     - n/a
     - about 2,480 gcells
     - not run
     - n/a
     - top-routed-views
   * - top on routed views, commit 0370934
     - fbd_top
     - detailed route, 498 violations in its fourth pass, not ended
     - -70.2 (flow SDC)
     - -111
     - +10.0
     - 0
     - not run
     - n/a
     - top-routed-views
   * - header repair, full reroute, commit a2f2601
     - fbd_header
     - GDS and full sign-off (variant repair)
     - -8.0
     - -17.2
     - +5.8
     - 0
     - 0 (deck)
     - cells 4,376
     - post-route-repair-trial; slew and port buffers pass
   * - slice repair, full reroute, commit a2f2601
     - fbd_slice
     - detailed route, stopped for time in its second pass
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,733 after pass 0
     - n/a
     - post-route-repair-trial
   * - top routed, commit 46b5971
     - fbd_top
     - GDS and full sign-off
     - -17.5
     - -83.7
     - -47.1 (SS), -29.8 (FF)
     - 0
     - 2 (M4.S.1)
     - die 114,240
     - top-routed; IR 10.9%, flat timing fails
   * - frozen outline, commit 1bf3e12
     - fbd_slice
     - GDS, repair stage and full sign-off (PASS)
     - +11.7
     - 0
     - +3.5
     - 0
     - 0 (deck)
     - 47.0% util.
     - partitions-frozen-outline
   * - frozen outline, commit 1bf3e12
     - fbd_header
     - GDS, repair stage and full sign-off (PASS)
     - +6.1
     - 0
     - +6.1
     - 0
     - 0 (deck)
     - 51.6% util.
     - partitions-frozen-outline
   * - top clock tree on the old placement, commit 1bf3e12
     - fbd_top
     - clock tree, repaired (scratch)
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - top-trial-frozen-outline
   * - top on unrepaired frozen-outline views, commit 1bf3e12
     - fbd_top
     - global route (trial)
     - see record
     - see record
     - see record
     - 0
     - not run
     - die 118,320
     - top-trial-frozen-outline
   * - mode-11 ECO on the slice of commit a1ef52a
     - fbd_slice (eco)
     - detailed route, stopped in its first pass
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,805 in pass 0
     - 849 cells added or moved
     - eco-slice-trial
   * - mode-11 ECO on the signed-off slice, commit 1bf3e12
     - fbd_slice (eco)
     - detailed route, stopped on DRT-1231 in its third pass (twice)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,108 and 1,112 after pass 1
     - 957 and 902 cells added or moved (757 allowed)
     - eco-slice-trial
   * - top on the repaired partitions of commit 1bf3e12, commit b24d634
     - fbd_top
     - detailed route, full sign-off before repair
     - +10.8
     - 0
     - -31.9 (FF)
     - 0
     - 0 (router), deck passes
     - die 118,320
     - top-build-frozen-outline
   * - its post-route repair, changed nets routed again
     - fbd_top
     - detailed route, stopped on DRT-1231 in its third pass
     - n/a
     - n/a
     - -7.6 at repair (6 ps margin)
     - n/a
     - 15,421 after pass 0, 1,945 after pass 1
     - 1,872 cells added, 172 resized
     - top-build-frozen-outline
   * - top clock stage on that database
     - fbd_top
     - detailed route, stopped midway through its second pass
     - n/a
     - n/a
     - n/a
     - n/a
     - 29,878 after pass 0
     - 56 driver copies, 16 drivers moved
     - top-clock-leaves
   * - mode-11 ECO on the signed-off slice, every net routed again, commit a4063f2
     - fbd_slice (eco)
     - detailed route, full sign-off
     - -63.7
     - -610.8
     - -7.8 (FF)
     - n/a
     - 0 (router), deck passes
     - 488 cells added or moved (757 allowed)
     - eco-slice-trial
   * - mode-11 ECO with the scan-input buffer and the routed timing step
     - fbd_slice (eco)
     - GDS, full sign-off (PASS)
     - +8.8
     - 0
     - +4.7
     - n/a
     - 0 (router), deck passes
     - 491 cells added or moved (757 allowed)
     - eco-slice-trial
   * - top repair, every net routed again, commit 1adc865
     - fbd_top
     - GDS, sign-off stopped before DRC and LVS (variant repair)
     - -157.5
     - -814.1
     - -37.5 (FF)
     - n/a
     - 0 (router), deck passes
     - 1,872 cells added, 172 resized
     - top-build-frozen-outline
   * - top SLVT step on the repaired database, commit d9b7776
     - fbd_top
     - GDS, full sign-off (variant timing, OPEN)
     - +25.4
     - 0
     - -37.5 (FF)
     - n/a
     - 0 (router), deck passes
     - 238 cells swapped in place
     - top-build-frozen-outline
   * - top built again from its tree on the partitions' common point, first SLVT step, commit b4a299e
     - fbd_top
     - GDS, sign-off's timing, clock and electrical checks (run stopped)
     - -13.8
     - -159.2
     - met (every corner)
     - 0
     - 0 (router)
     - 6,299 hold buffers at the tree; 137 + 212 SLVT swaps
     - top-tree-common-point
   * - the same with hold-buffer swaps on setup misses and the hooked register's clock driver, commit 31f00f0
     - fbd_top
     - GDS, full sign-off (OPEN: ir, electrical)
     - +6.8
     - 0
     - +2.3
     - 0
     - 0 (router), deck passes
     - 59 hold buffers and one clock buffer more to SLVT
     - top-tree-common-point
   * - side build of the same tree with a 20% slew margin in the global route's repair
     - fbd_top
     - global route
     - -5.6
     - n/a
     - +6.4
     - 0
     - n/a
     - 0 slew violations on the estimate (48 before)
     - top-tree-common-point

   * - top on the register-file grid, first tree stage without the partition trunk setting, commit b3e8450
     - fbd_top
     - global route (stopped)
     - -162.1 before repair
     - n/a
     - -104.9 before repair
     - n/a
     - n/a
     - partitions balanced as macros, 113 delay buffers
     - top-rebuild-grid
   * - top on the register-file grid, global route at 25% on M7, commit bf7a7ab
     - fbd_top
     - global route (failed)
     - n/a
     - n/a
     - n/a
     - 1 (M7, bank 2)
     - n/a
     - n/a
     - top-rebuild-grid
   * - top on the register-file grid with its routed SLVT step, commit 3647c84
     - fbd_top
     - GDS, full sign-off (OPEN: electrical)
     - +14.9
     - 0
     - +6.2
     - 0
     - 0 (router), deck passes
     - IR 1.72% / 1.59%; flat setup -68.0
     - top-rebuild-grid
   * - slice study build with the scan order by clock leaf, commit fe010ea's flow
     - fbd_slice
     - post-route repair (not signed off)
     - +6.8 (flow)
     - 0 (flow)
     - +6.5 (flow)
     - 0
     - 0 (router)
     - utilization 45.5%
     - partitions-frozen-outline
   * - header unit study build with the pin buffer list, commit fe010ea's flow
     - fbd_header
     - detailed route; repair stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router)
     - SRAM leads 49.2 to 52.5 ps
     - partitions-frozen-outline
   * - top closure stage on the route of commit 3647c84, seven threads
     - fbd_top
     - detailed route, pass 2 (stopped by the kernel at 21 GB)
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,083 at 80% of pass 2
     - 2,488 cells changed
     - top-closure
   * - top closure stage again, fourteen threads
     - fbd_top
     - detailed route, third pass (DRT-1231 on a register file's pin)
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,081 after pass 2
     - 1,809 repair and 387 hold buffers
     - top-closure
   * - top of commit 3647c84, electrical check with the limited views
     - fbd_top
     - sign-off, electrical only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - slew over on 1,281 pins at SS (6.609 ns)
     - top-closure
   * - top closure stage, blocks out of the neighbour rule and a DRT-1231 retry, commit 2219e64
     - fbd_top
     - detailed route (stopped at the session's end)
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,851 at 60% of the restarted router's third pass
     - 15,199 nets routed again
     - top-closure
   * - header unit, first repair on the study's route, commit fe010ea's flow, eight threads
     - fbd_header
     - sign-off
     - +10.5
     - 0
     - +4.4
     - 0
     - pass
     - clock slew 86.6 ps at TT on 6 pins (OPEN)
     - partitions-rebuild
   * - header unit with split clock leaves, commit 131d390, from the tree at six threads
     - fbd_header
     - sign-off
     - +11.2
     - 0
     - +6.6
     - 0
     - pass
     - 51.6%, SIGNOFF PASS
     - partitions-rebuild
   * - slice of commit fe010ea's flow (study build), signed off
     - fbd_slice
     - sign-off
     - +6.9
     - 0
     - +6.5
     - 0
     - pass
     - 45.5%, SIGNOFF PASS
     - partitions-rebuild
   * - mode-11 ECO on that slice, scan enable from the neighbour's branch, three threads
     - fbd_slice_eco
     - sign-off
     - +4.3
     - 0
     - +5.9
     - 0
     - pass
     - 491 cells added (1.40%), SIGNOFF PASS
     - partitions-rebuild
   * - top on those views, twelve threads
     - fbd_top
     - global route (stopped before detailed routing)
     - -119.3
     - n/a
     - +10.9
     - 0
     - not run
     - 3,736 slew buffers at placement; register clock spread 173 ps at SS
     - partitions-rebuild
   * - top tree on the same placement, leaves split at 40 um
     - fbd_top
     - tree
     - n/a
     - n/a
     - -63.5 (repair stopped)
     - n/a
     - not run
     - register clock spread 165.3 ps at SS
     - partitions-rebuild
   * - top tree on the same placement, no leaf split
     - fbd_top
     - tree (stopped, RSZ-0060 buffer limit)
     - n/a
     - n/a
     - -68.2
     - n/a
     - not run
     - 11,831 hold buffers
     - partitions-rebuild
   * - top tree on the same placement, clock gate taps, commit acf8098
     - fbd_top
     - tree
     - n/a
     - n/a
     - -56.0 (repair stopped)
     - n/a
     - not run
     - register clock spread 151.9 ps at SS with the platform's clock wire (133.1 ps with the tree stage's M5 estimate)
     - partitions-rebuild
   * - top tree on the same placement, per-branch trunk delay and gate taps, commit 0ed8185
     - fbd_top
     - tree (stopped, RSZ-0060 buffer limit at 40%)
     - n/a
     - n/a
     - +3.0
     - n/a
     - not run
     - 11,854 hold buffers
     - partitions-rebuild
   * - the same with the buffer share at 45%
     - fbd_top
     - tree
     - n/a
     - n/a
     - +3.0
     - n/a
     - not run
     - 12,326 hold buffers; register clock spread 171.7 ps at SS with the platform's clock wire (135.1 ps on M5), partitions balanced to 4 ps
     - partitions-rebuild
   * - top tree with a buffer at least every 80 um (tree stage only, placement of the build below)
     - fbd_top
     - tree
     - n/a
     - n/a
     - -85.8 (repair stopped)
     - n/a
     - not run
     - 2,802 hold buffers; register clock spread 197.5 ps on M5; not taken
     - partitions-rebuild
   * - top from synthesis on the partitions of record, flow of commit c763be5, twelve threads
     - fbd_top
     - tree
     - +6.7 (clock on M5)
     - 0.0
     - +18.8
     - n/a
     - not run
     - 12,771 hold buffers; register clock spread 155.4 ps on M5
     - top-rebuilt-partitions
   * - the same build's global route
     - fbd_top
     - global route (stopped in its hold repair)
     - -968.6 after repair
     - -7,785.9
     - -331.3
     - 0 after 31 min of congestion iterations
     - not run
     - return bus detoured round the register-file column
     - top-rebuilt-partitions
   * - global route alone on that tree: as in the flow; clock nets on M5 to M7; no non-default rules; M6 over the column at 5%
     - fbd_top
     - global route
     - -975.7 (as in the flow)
     - n/a
     - -42.3 (as in the flow)
     - 0 after 2,236 s; unfinished; 16 (GRT-0116); unfinished
     - not run
     - none cleared the column faster
     - top-rebuilt-partitions
   * - trial: the placement made on the header unit's earlier views, routed on the views of record (ten threads), routed SLVT step
     - fbd_top
     - sign-off (SIGNOFF FAIL: clocks, record; electrical open)
     - +12.1
     - 0.0
     - +0.6
     - 0
     - pass
     - cells 5,455.1
     - top-rebuilt-partitions
   * - top placement with the register files' registers held at their pins, four threads (trial)
     - fbd_top
     - placement
     - +48.1
     - 0.0
     - -12.1 (ideal clocks)
     - 0 (11 extra iterations)
     - n/a
     - 81,513
     - top-column-registers
   * - top from placement with registers and gates held at the pins, flow of commits ca864b0 and 3d5b8f6
     - fbd_top
     - tree (first run stopped in hold repair at the 45% buffer cap)
     - +0.9 (clock on M5)
     - 0.0
     - +7.7
     - n/a
     - n/a
     - 13,374 hold buffers; branches 9.9 / 9.8 ps
     - top-column-registers
   * - the same build's global route
     - fbd_top
     - global route
     - -1.0
     - n/a
     - +16.5
     - 0 after 2 min 10 s
     - n/a
     - 700,220 um of wire
     - top-column-registers
   * - the same build routed (fourteen threads) and its SLVT step, full sign-off
     - fbd_top
     - sign-off (SIGNOFF FAIL: clocks; electrical open)
     - +10.2
     - 0.0
     - +2.9
     - 0
     - pass
     - cells 5,082.0
     - top-column-registers
   * - the revision's top on that database
     - fbd_top_eco
     - sign-off (SIGNOFF FAIL: slack, clocks; electrical open)
     - +10.2
     - 0.0
     - -0.3
     - 0
     - pass
     - cells 5,082.0
     - top-column-registers
   * - slice, first aligner mend (slots by tag), trial placement
     - fbd_slice
     - placement (stopped at the tree stage)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,114 (47.2% utilization, over the floorplan check's 47%)
     - issue-mends-build
   * - header unit on the mended RTL, repair stage, full sign-off
     - fbd_header
     - sign-off (SIGNOFF FAIL: slack)
     - -1.5
     - -1.5
     - +5.5
     - 0
     - pass
     - cells 4,402.0
     - issue-mends-build
   * - the same header unit with the repair stage's routed setup step, full sign-off
     - fbd_header
     - sign-off (SIGNOFF PASS)
     - +3.8
     - 0.0
     - +5.0
     - 0
     - pass
     - cells 4,402.0
     - issue-mends-build
   * - slice on the mended RTL, repair stage and routed setup step, full sign-off
     - fbd_slice
     - sign-off (SIGNOFF PASS)
     - +5.7
     - 0.0
     - +6.1
     - 0
     - pass
     - cells 4,558.6
     - issue-mends-build
   * - mode-11 revision's slice, ECO on the mended slice, full sign-off
     - fbd_slice_eco
     - sign-off (SIGNOFF PASS)
     - +4.6
     - 0.0
     - +6.5
     - 0
     - pass
     - cells 4,598.5
     - issue-mends-build
   * - top on the mended partitions, tree stage with buffered hooks, global route
     - fbd_top
     - global route
     - -15.8
     - -38.6
     - +12.4
     - 0 after extra iterations
     - n/a
     - 707,776 um of wire
     - issue-mends-build
   * - top on the mended partitions, detailed route and routed timing step (flow of commit 2f7a9f0), full sign-off
     - fbd_top
     - sign-off (SIGNOFF FAIL: clocks, port registers against the mean of all registers; electrical, a stale pending row)
     - +13.3
     - 0.0
     - +11.0
     - 0
     - pass
     - cells 5,041; 654,240 um of wire
     - issue-mends-build
   * - the same top, port register clocks from the mean of all registers (commit c4bf726), full sign-off
     - fbd_top
     - sign-off (SIGNOFF PASS); flat setup -9.6 ps on pix0_ready into slice 0
     - +12.7
     - 0.0
     - +11.0
     - 0
     - pass
     - cells 5,041
     - issue-mends-build
   * - the same top, hold buffer trials on partition paths (commit 7592734), full sign-off
     - fbd_top
     - sign-off (SIGNOFF PASS); FLAT PASS, setup +5.7 ps, hold +5.0 ps
     - +14.8
     - 0.0
     - +11.0
     - 0
     - pass
     - cells 5,041
     - issue-mends-build
   * - mode-11 revision's top on the top of record, full sign-off in the patched copy
     - fbd_top_eco
     - sign-off (SIGNOFF FAIL: record, power against the previous top's figure)
     - +14.8
     - 0.0
     - +10.8
     - 0
     - pass
     - cells 5,041
     - issue-mends-build
   * - the same revision's top, repeated with the new figures recorded
     - fbd_top_eco
     - sign-off (SIGNOFF PASS, 30 checks); power 193.59 mW
     - +14.8
     - 0.0
     - +10.8
     - 0
     - pass
     - cells 5,041
     - issue-mends-build
   * - slice on the mended window and field port, routed timing step with the leaf margin (commit 1bd1335), full sign-off
     - fbd_slice
     - sign-off (SIGNOFF PASS, 29 checks); the step before the margin read -0.2 ps at sign-off
     - +1.7
     - 0.0
     - +7.6
     - 0
     - pass
     - cells 4,560
     - aligner-window-rework
   * - header unit, layout of commit 09922f7, sign-off on the latest RTL and bench
     - fbd_header
     - sign-off (SIGNOFF PASS, 29 checks)
     - +3.8
     - 0.0
     - +5.0
     - 0
     - pass
     - cells 4,402
     - aligner-window-rework
   * - top placed on the rebuilt slice's views, return bus and read arbiter mended
     - fbd_top
     - tree stage, stopped (band logic spread westward)
     - -218.4
     - -3,287
     - n/a
     - n/a
     - not run
     - n/a
     - aligner-window-rework
   * - slice on the gap-word and field-priority mends (commit 112e2e5), full sign-off
     - fbd_slice
     - sign-off (SIGNOFF PASS, 29 checks, once its figures were recorded; record had failed on wire length)
     - +6.5
     - 0.0
     - +5.6
     - 0
     - pass
     - cells 4,597
     - decode-rate-mends
   * - top trial: link registers moved beside the slices' pix_last pins
     - fbd_top
     - global route, stopped (overflow)
     - n/a
     - n/a
     - n/a
     - 157
     - not run
     - n/a
     - decode-rate-mends
   * - slice from an empty build folder on the RTL of commit d4e6b18, full sign-off
     - fbd_slice
     - sign-off (SIGNOFF PASS, 29 checks)
     - +6.5
     - 0.0
     - +5.6
     - 0
     - pass
     - cells 4,597
     - latest-rtl-build
   * - header unit from an empty build folder on the RTL of commit d4e6b18, full sign-off
     - fbd_header
     - sign-off (SIGNOFF PASS, 29 checks)
     - +3.8
     - 0.0
     - +5.0
     - 0
     - pass
     - cells 4,402
     - latest-rtl-build
   * - revision's slice, ECO with the routed hold step (slower twins)
     - fbd_slice_eco
     - sign-off (SIGNOFF PASS, 29 checks)
     - +10.3
     - 0.0
     - +2.1
     - 0
     - pass
     - cells 4,619
     - latest-rtl-build
   * - top on the views of commit d4e6b18
     - fbd_top
     - global route, stopped (GRT-0116, one overflowed tile after the stage's design repair; setup -100.0 ps on link_last_q[0], hold -20.1 ps)
     - -100.0
     - -4,506.7
     - -20.1
     - 1
     - not run
     - n/a
     - latest-rtl-build

Bench and function records: bench-throughput (workload figures), narrow-window-rate (a window 16
superblocks wide), front-padded-rate (front-padded 32-word superblocks, a miss), fourstate (four-state reset run), scan-shift (scan chains), synthesis-sizes (cell
counts).
