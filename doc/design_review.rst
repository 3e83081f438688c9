=======================
Esens-FBD design review
=======================

The plan was reviewed before any design work by reviewers who had no part in it and had only the
requirements and the plan. Each finding came with a concrete failing case, which we worked through
against the plan. A second review of the plan later gave four more cases. Every case held, and the
specification carries each fix. Entries R1 to R12 are from the first review and S1 to S4 from the
second.

Integration of the RTL found four more faults that changed the design, entered as I1 to I4 in the
same form. An independent review of those changes, by a reviewer who had no part in them, gave V1
to V5.

Bench runs are named by their plusargs, as the top's bench configuration lists them. Layout checks
are named by the run that covers them, and those marked not yet run wait for the first netlist or
routed database. The table names the coverage. It records figures only where a finding was found
by a measurement.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four hits on consecutive command edges meet an 8-beat prefetch fill. With a fill beat taking
       the SRAM port between lookups, the fourth hit reaches its slice at edge 12.
     - serious
     - Lookups have strict priority at the header SRAMs. Fill beats wait in a two-entry fill buffer
       with return-bus credits. The latency table budgets no fill cycle.
     - ``+case=hits +test=hits``, back-to-back hits during a fill, with the latency assertions in
       the RTL on every hit

       Result: passes (``make test``, commit c54d4f5).
   * - R2
     - With 25-word payloads packed from a 4 KB-aligned base, the 2-beat burst of superblock 5
       starts at byte 4064 and crosses the page. A 25-word payload read as 13 pairs brings 26 beats
       into 25 reserved words.
     - serious
     - Pairs only at even words, single beats for an odd first or even last word, beats equal to
       words reserved, header bases 256-byte aligned.
     - ``+case=pages``, odd starts next to page ends, with the bench's AXI checks (no burst
       crosses 4 KB, pairs 64-byte aligned) and exact pixels on every link, and ``+case=pages
       +test=core_reset +seed=12``

       Result: passes (``make test``, commit c54d4f5).
   * - R3
     - A 3-in-4 return-bus rule stretches a slice's run of 26 payload beats to 34 cycles and leaves
       64 bits a cycle of reads, against 103 for a mode-01 sub-block at width 11.
     - serious
     - At most 2 beats to one slice in any 4 cycles. The arbiter never grants one slice twice in a
       row while another waits.
     - ``+case=workload``, staggered slice phases and widest residuals, ``superblock_cycles`` and
       ``pixels_per_kcycle``

       Result: passes (``make test``, commit c54d4f5).
   * - R4
     - Reserving credits for a whole superblock of 32 words starts its reads 128 cycles ahead
       against a 170-cycle round trip, so the slice idles about 40 cycles a superblock.
     - serious
     - Credits are reserved one burst at a time as words free, so every slice keeps 64 words
       fetched or in flight.
     - ``+case=workload``, superblocks alternating 32 and 20 words at 128 fabric cycles of memory
       latency

       Result: passes (``make test``, commit c54d4f5).
   * - R5
     - An all-zero header gives W = 0 and a leading-field port that waits forever on word 0. A
       sub-block that declares too few bytes runs into the next superblock and returns one credit
       too many.
     - serious
     - The slice never reads past W words, reads zero beyond them and flags the superblock, and
       frees exactly W words at its end.
     - ``+case=random``, all-zero, under-declared and out-of-range headers against the reference
       model, and ``+case=random +test=backpressure +seed=10 +segment_latency=128 +segment_r_gap=0
       +segment_ready=30``

       Result: passes (``make test``, commit c54d4f5).
   * - R6
     - A fabric reset that also reset the core side stopped link 2 at beat 60, lost accepted
       requests and left the next request with reset layer registers.
     - serious
     - A fabric reset alone keeps the core side and its configuration, completes every outstanding
       burst with error-flagged zero beats, invalidates the header cache and holds ``cmd_ready`` low
       until the crossings are clear.
     - ``+case=resets +test=fabric_reset +seed=7`` and ``+case=config +test=fabric_reset +seed=11``,
       in mid-traffic and with an access in the first cycle after the reset

       Result: passes (``make test``, commit c54d4f5).
   * - R7
     - A core reset returned the request FIFO's write pointer to 0 while the fabric read pointer
       stayed at 4, and four stale reads were issued and their beats misrouted.
     - serious
     - Both sides of each crossing FIFO reset when either reset asserts. The fabric side drops
       queued requests, and the drain ends when nothing is outstanding.
     - ``+case=resets +test=core_reset +seed=8`` in mid-traffic with stalled AR, and ``+case=resets
       +test=reset_sweep +seed=9 +verilator+rand+reset+2`` at the minimum length in each cycle of a
       request FIFO and a return buffer transfer

       Result: passes (``make test``, commit c54d4f5).
   * - R8
     - The regfile column blocked M1 to M4 over 28 um of a 33 um band, and about 576 nets had to
       cross it against about 590 to 645 usable tracks.
     - serious
     - The band is 40 um tall. The header unit drives its messages from north-west and north-east
       pin groups, so only the return bus crosses the column, on M6.
     - top global route at placement: no overflow; east-west guides through the register-file
       column use 46% of M2, 55% of M4 and 41% of M6 tracks. Result: the routed top (commit
       46b5971) has no global-route overflow and ended detailed routing with no violation. Sign-off's
       routing check finds one M4 spacing violation at a VDD strap near the column, at the north
       edge (runs/top-routed.rst). Reopened by the top built on the rebuilt partitions: its global
       route spent 31 minutes on overflow over the column's west pair, with the register files'
       read data and the return bus's nets detoured round it (runs/top-rebuilt-partitions.rst).
       The placer had put the return bus's first registers on either side of the column, so bits
       crossed a register file twice; the register files' read and write registers and their
       gates are now held beside the pins through global placement, and the next build's global
       route cleared in 2 min 10 s with 12 extra iterations (runs/top-column-registers.rst)
   * - R9
     - Prefetch followed linear indices only, so each row of a 960-pixel window into a 1920-pixel
       layer started in a group never fetched, about 7,400 pixels per kilocycle.
     - serious
     - The first request of a row, kept per layer, also prefetches the group at its index plus the
       pitch.
     - ``+case=workload``, wide window of 240 on a pitch of 256 inside the measured window. The
       60-wide window on a pitch of 120 runs after the measured window and is checked for its data
       only.

       Result: passes (``make test``, commit c54d4f5).
   * - R10
     - Both figure limits need every link busy in every cycle, and the port is 95.9% busy at 27
       bits a pixel, so long bands above the average cannot be smoothed.
     - moderate
     - The specification fixes the averaging window from the buffer sizes, and the fetch orders
       that run at full rate. The workload is defined against them.
     - ``+case=workload``, defined in the specification, section Throughput

       Result: passes (``make test``, commit c54d4f5).
   * - R11
     - A clock gate held closed during reset left the registers behind it unreset after a random
       start.
     - minor
     - Every gate is open while a reset of its registers is asserted.
     - ``+case=resets +test=reset_sweep +seed=9 +verilator+rand+reset+2`` from a random start on
       the RTL, and ``make fourstate`` (Icarus, every control output known after reset). Result:
       both pass at commit c54d4f5, and sign-off's gate-level simulation of each partition and of
       the routed top passes
   * - R12
     - Taps add about 76 um2 to each partition and move utilization to about 46.6% and 52.7%.
     - minor
     - Taps are counted when the outline is fixed at RTL freeze.
     - ``make -f flow/Makefile fbd_slice-check ODB=6_final.odb`` and its header-unit twin on the
       routed partitions, taps counted. Result: slice 47.6% against 46% and header unit 53.7%
       against 52% (both over, on outlines sized at placement). The frozen outline gives 45.9% and
       51.7% for the same areas (runs/rtl-freeze.rst)
   * - S1
     - A raw-size clamp in the header unit's parser fixes mode 11 at 64 bytes. After the ECO a
       mode-11 sub-block declaring 30 bytes moves every later offset by 34 bytes, W is wrong and
       the frozen header unit cannot be changed.
     - serious
     - Offsets and W come from declared sizes only. Modes pass to the slice unchanged, and the
       raw-size check and its flag are in the slice's mode decode.
     - ``+case=random`` with raw and mode-11 sub-blocks of sizes other than 64, and the ECO
       revision's sign-off (not yet run)
   * - S2
     - A next-group prefetch still in flight when a configuration write applies a new base installs
       the old surface's headers under the same tags, and a later request returns wrong pixels
       without a flag. Zero beats after a fabric reset can be cached the same way.
     - serious
     - An invalidate cancels every outstanding fill, whose beats are then consumed without
       installing. A fill with an error on any beat never installs.
     - the config case at ``+latency=400``, whose first part ends with a configuration write while
       a prefetch is outstanding, and ``+case=config +test=fabric_reset +seed=11``
   * - S3
     - With the return buffer idle and its core-side gate closed, a fabric reset alone returns the
       write pointer to 0 while the read pointer, without a clock edge, stays at 40. Old entries
       are then delivered as new.
     - serious
     - Every gate is forced open by every reset its registers receive, the other domain's
       synchronized reset included. Crossing FIFO pointers are never gated.
     - ``+case=resets +test=fabric_reset +seed=7`` and ``+case=resets +test=core_reset +seed=8``,
       each of which ends with a reset alone after an idle period
   * - S4
     - In a window 240 superblocks wide on a pitch of 256, the row's own fills at +64, +128 and
       +192 evict the next-row prefetch in sets 0 to 7, and every row starts with a miss of about
       340 cycles against 256 to 315 cycles of buffered payload.
     - serious
     - A next-row prefetch is protected from replacement until its first hit, with at most one
       protected way a set.
     - ``+case=workload``, wide window of 240 on a pitch of 256
   * - I1
     - With two header slots a slice's payload lookahead was one waiting superblock. Each new
       message released a whole superblock of bursts to one slice, 77% of grants went to the slice
       granted just before, and the 2-in-4 rule ran the return bus at half rate.
     - serious
     - Four header slots a slice, the superblock in decode included, so the 64 credit words and
       not the messages limit the lookahead.
     - ``+case=workload``, ``pixels_per_kcycle`` 5471 before, 7961 after
   * - I2
     - A header fill queued behind payload beats at a busy port took about 260 core cycles, longer
       than the 256 cycles one group of eight requests lasts at full rate, so every group missed.
       A row whose first index is not a multiple of 8 needed its second group within a few
       requests.
     - serious
     - The first request of a row prefetches the next row's two groups, protected until their first
       hit. The fill table has eight entries. A two-ahead group prefetch was tried too and taken
       out again after V2.
     - ``+case=workload +floor_pixels=8000 +ceiling_gap=128``
   * - I3
     - The slice's raw-size check had only the offsets in the header message, which give the sizes
       of sub-blocks 0 to 14 but not that of sub-block 15.
     - moderate
     - The header message carries ``last_size``, the declared size of sub-block 15.
     - ``+case=random``, with six superblocks whose only fault is a raw sub-block 15 declared 65 to
       128 bytes. With the check on sub-block 15 removed the run fails on them.
   * - I4
     - The RTL assertions fired at 0.0 ns from a random initial state, before the reset tree had
       reached the registers.
     - minor
     - Each assertion is checked only once its reset has been seen asserted at a clock edge.
     - ``+case=resets +test=reset_sweep +seed=9 +verilator+rand+reset+2``

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Two layers fetched interleaved on a pitch of 256: both layers' groups map to the same sets,
       a protected way leaves one way for two live groups, and each fill evicts the other layer's
       next group. 191 fills and 29,747 cycles for 480 superblocks, against 82 and 16,755 with
       protection off.
     - serious
     - The unit keeps the layer of the last next-row install, and a lookup from another layer
       releases all protection. After the fix, 78 fills and 16,759 cycles.
     - review run of two interleaved layers, not in the bench's twelve runs
   * - V2
     - The two-ahead prefetch fetched two unused groups past every row. A window 12 wide then needs
       28.35 beats a superblock against 28.17 from the port: 7543 pixels per kilocycle, gap 187.
     - serious
     - Two-ahead prefetch removed. The 12-wide window then gives 7992 and gap 149, and the
       workload still 8000 and 128.
     - review runs of windows 12, 16 and 240 wide
   * - V3
     - A surface with the workload's measured geometry held at exactly 27 bits a pixel in every
       window of 16 superblocks gives 7994 pixels per kilocycle and gap 133 at every memory latency
       from 32 to 128 fabric cycles. The loss is not from latency or the row end. As the bench case
       ``exact27`` on the integrated RTL: 7975 and 188.
     - moderate
     - Three causes, all at or near the start of the window. A next-group prefetch that installed
       in the two cycles between a request's cache access and its evaluation was fetched again, and
       the lookups waited a second fill round trip. Such a request now looks up again. Slices began
       a superblock on its first word while the port still held every slice's full credit of reads,
       so they ran with no payload in hand. A slice that has run dry now waits for all W words of
       its next superblock. The measured window included idle cycles of links whose next request
       the testbench was still holding for the stagger, and it now opens once every link has started
       a superblock requested after the last hold. The start-up header miss stays and costs no link
       cycle.
     - ``+case=exact27 +floor_pixels=8000 +ceiling_gap=128``

       Result: 8000 and 128, also with the slice's return-bus port register (``signoff run
       signoff/fbd_top.toml --only lock,design,bench``). The workload still gives 8000 and 128.
   * - V4
     - Lookups issue in order, so a request whose slice has a free header slot waits behind an
       earlier request whose slice has none (a slow malformed superblock), and misses the 11-cycle
       bound although the plan's conditions hold.
     - minor
     - The specification states the bound for a request whose earlier requests can all issue. The
       assertion's precondition is that one.
     - RTL assertion in ``fbd_header``
   * - V5
     - Flop counts after the changes: about 4,866 bits in the header unit and 4,491 in a slice,
       against first syntheses of 21,299 and 29,966 cells, already over the 19,000 and 22,000 of
       the plan.
     - moderate
     - Sizes are recorded at each synthesis and the outline is derived from them at RTL freeze.
       PIXELS_PER_CYCLE stays 2, since 1 halves the throughput.
     - synthesis records in runs

The workload run meets both figures after I1, I2 and the workload's averaging window:
``pixels_per_kcycle`` 8000 and ``superblock_cycles`` 128. The exact-27 surface of V3 meets them too.

Closure
=======

The first full pass left every level routed and signed off OPEN. The closure pass sorts its misses
into nine classes, each with the case that fails, the fix at its cause and the run that shows the
result. Figures marked as the top's stand on the top of commit 46b5971 until the top rebuilt on the
repaired partitions (commit b24d634, through global route) is routed.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Partition setup: the slice missed by 14.7 ps from ``ret_valid`` to the payload buffer's write
       pointer, the header unit by 9.5 ps in the fill table and 13.1 ps at its west message outputs.
     - serious
     - The slice's return-bus inputs are registered at its pins. Logic on paths within 25 ps of
       failing takes SLVT ahead of setup repair after the tree and after routing. The post-route
       repair stage is the last stage of every build.
     - runs/partitions-frozen-outline.rst

       Result: slice setup +11.7 ps, hold +3.5 ps; header unit +6.1 ps and +6.1 ps (commit 1bf3e12).
       Partitions built again (runs/partitions-rebuild.rst): slice +6.9 ps and +6.5 ps at 45.5%
       utilization (scan chains stitched by clock leaf, flow of commit fe010ea), header unit
       +11.2 ps and +6.6 ps (long clock leaves split at the tree, commit 131d390), both SIGNOFF
       PASS. Closed at the partitions.
   * - C2
     - Top clock distribution: flat skew between partitions 40.5 ps at SS and 86.9 ps at FF, because
       the trunk balanced its branches with delay-buffer chains whose delay does not track the
       trunk's wire across corners. Register-file clock leads of 7 to 87 ps against 40 to 60.
     - serious
     - A feed to a common point above the strip's middle, and five branches of equal wire and equal
       buffer stages to the partitions' pins, folding back for a near pin, with whole stages at a
       pin for a partition's shorter insertion. SRAM taps leave room for the pin buffer, may be
       shared, and get delay when they lead by more than the range.
     - ``make clock-report``; runs/top-trial-frozen-outline.rst, runs/top-build-frozen-outline.rst

       Result at the tree on the old placement: partition registers within 6 ps at SS (estimate),
       register-file leads 41 to 61 ps. At the tree of the top built on the repaired partitions
       (commit b24d634): partition registers at 809.5 to 818.9 ps at SS (estimate), register-file
       leads 45.7 to 55.9 ps from clk_core and 61.4 to 67.4 ps from clk_fabric. Routed, before its
       repair (``make clock-report CLOCK_TOP_VARIANT=base``): flat skew between partitions 28.6 ps
       at SS and 22.5 ps at FF, within 30; register-file leads 45.3 to 60.4 ps at SS (bank 3's write
       clock 0.4 ps over the plan's 60) and 36.2 to 44.9 ps at FF. Top of record (commit d9b7776):
       flat skew 28.6 ps at SS and 23.0 ps at FF; leads 45.2 to 60.3 ps at SS (bank 3's write clock
       0.3 ps over, open).
   * - C3
     - Top hold: -47.1 ps at SS and -29.8 ps at FF on the header messages from the top's repeater
       into the slices (469 endpoints), flat hold -26.6 ps at FF. The hold repair ran on estimated
       parasitics before the extracted partition clock arrived later.
     - serious
     - Post-route repair at the top on extracted parasitics, on views of the repaired partitions
       written one corner a session; the matched branches remove most of the fast-corner spread
       that the hold repair paid for.
     - runs/top-build-frozen-outline.rst

       Result at global route (commit b24d634): hold -1.0 ps at one endpoint, setup met. Routed,
       before repair, in sign-off: -31.9 ps at FF on 143 return-bus endpoints into slices 0 and 2,
       -7.4 ps at TT on one. The repair's hold repair reached -7.6 ps against its 6 ps margin, but
       its routing of the changed nets stopped with DRT-1231. The repair that routes every net
       again finished clean, and came out worse: setup -157.5 ps and hold -37.5 ps in its own
       timing, on the return bus's data into slice 2, where hold buffers now drive long routes.
       Hold at the slice pins pays for the slice's own insertion delay with buffers on the top's
       wires, so the fix belongs to the clock plan (the slices' port registers earlier, or the
       return bus's registers later). An SLVT step on the repaired database's extracted wires
       then took setup to +25.4 ps; its sign-off (commit d9b7776) leaves hold at -37.5 ps at FF on
       22 endpoints and -1.5 ps at TT on 2.

       The cause was in the clock plan after all, though not in the insertion: the top's tree and
       the partitions' trunk parted at the clock port, so every path between a top register and a
       partition paid 5% OCV on both whole clock paths with nothing credited back
       (runs/top-tree-common-point.rst). The top's tree now hangs on the feed's end at the common
       point, and the top was built again from its tree (hold margin 25 ps, no post-route repair).
       Sign-off of that top (commit 31f00f0): hold met at every corner, setup met. Closed.
   * - C4
     - Top setup -17.5 ps into the destination list's clock gates, and flat setup -84.3 ps from
       ``pix3_ready`` into slice 3's link registers.
     - serious
     - The first path was never repaired on extracted parasitics (a weak gate, a 51-load buffer),
       and goes to the top's post-route repair. The second lost 307 ps at SS in ten hold buffers
       that paid for slice 3's clock arriving 87 ps late at FF; the matched branches take that
       spread away. The reset gate itself sits between the south pin and slice 3's pin.
       The rebuilt top showed two more causes on these paths. Each link's reset leaf and its gate
       went to the band above the slice while the slice's ``pix_ready`` pin lies on its south edge,
       so the ready climbed over the slice and came back down; link leaves now go to the rows under
       their slice. Timing-driven global placement had buffered slice 3's reset path while its leaf
       still stood in the middle of the band (700 um through ten buffers); those buffers are now
       taken out when the leaf moves.
     - runs/top-build-frozen-outline.rst

       Result at global route (commit b24d634): setup +0.4 ps, no failing endpoint (placed
       +13.3 ps); the side trial of the same floorplan with the link leaves still in the band gave
       -151.5 ps at global route on ``u_command_decoder/link_last_q[0]``. Routed, before repair:
       setup met at the top in sign-off (+10.8 ps). Top of record (repair and SLVT step, commit
       d9b7776): setup +25.4 ps at the top and +25.2 ps in flat timing. Closed at the top. On the
       top built again from its tree (commit 31f00f0) the top meets setup, and flat timing misses
       it by 9.5 ps on ``pix0_ready`` into slice 0's link registers, a path padded for hold at the
       top whose capture register the flat run sees 77 ps before the port budget's reference; it
       stood in signoff/pending until the build below.

       The partitions' views appear to leave out the 5% OCV of a partition's inner paths (22.5 ps
       on that pin), so the routed SLVT step now holds partition paths to 25 ps of setup and 20 ps
       of hold. On the top built again on the register-file grid (commit 3647c84,
       runs/top-rebuild-grid.rst) the top meets setup by 14.9 ps, and flat timing misses it by
       68.0 ps on the message repeater's west outputs into slices 0 and 1, long top nets whose
       slew at the slice pins the views do not carry.

       The failing path reaches slice 0's ``hdr_msg[15]`` with 991 ps of slew, and the slice's
       input buffer takes 137 ps there, where the view's scalar constraint assumes ideal slew
       (runs/top-closure.rst). The views now carry the kit's 320 ps limit on every timed input pin,
       so the top's repair and sign-off judge that slew; the top of record is over it on 1,274
       partition pins, and the closure stage that repairs them on the routed top stopped in
       detailed routing. Open.

       A build of the top on the rebuilt partitions' views (runs/partitions-rebuild.rst) missed
       setup by 119.3 ps at global route; the clock spread of 173 ps blamed for it was the
       measuring script's, which read the platform's clock wire (with the tree stage's M5
       estimate the spread was 149.6 ps, and on the top of record that estimate came within
       9.3 ps of the extracted mean). Built again from synthesis on the partitions of record
       (runs/top-rebuilt-partitions.rst), the top met timing at the tree stage (+6.7 ps setup,
       +18.8 ps hold) but its global route cleared overflow over the register-file column only
       after 31 minutes, with the register files' read data and the return bus's nets detoured
       round it, and setup at -968.6 ps after repair. The column (case R8) is now what
       stops the top.

       The placer had put the return bus's first registers on either side of the column, as wire
       length did not care, so bits crossed a register file twice. The top now holds each register
       file's read and write registers, with the gate between pin and register, beside their pins
       through global placement (runs/top-column-registers.rst): nets across bank 1 fell from 634
       to 408 at placement, and the build's global route cleared its overflow in 2 min 10 s and
       ended at -1.0 ps of setup and +16.5 ps of hold. Routed (flow of commit 3d5b8f6), the top
       meets setup and hold at every corner in sign-off, and flat timing passes: func setup
       +10.2 ps at SS, hold +0.3 ps at FF in both modes, shift setup +519.9 ps. Closed for timing;
       one partition pin stays at 320.9 ps of slew against 320 (signoff/pending).
   * - C5
     - Top slew 479 ps on 127 pins; the reset leaves' clock pins at 191 ps of slew at TT and link
       0's leaf clocked 152 ps after the port registers.
     - moderate
     - The top's post-route repair mends slew. The reset leaves move above the pins they serve and
       get a clock leaf of their own each, tapped from the register tree.
     - runs/top-trial-frozen-outline.rst

       Result at the tree on the old placement: the leaves within -1 to +28 ps of the register mean,
       clock slew 8 to 10 ps. Routed top of commit b24d634, before repair: slew 527.5 ps on 297
       hold-buffer inputs (the repair mends 386 slew violations but did not finish routing); one
       port register, the core reset synchronizer's last stage, 53.3 ps after the mean against
       47.2; clock slew 97.0 ps at TT on 52 pins of leaf nets whose loads stand up to 150 um from
       their driver. A clock stage that splits those nets after routing left 21,442 router
       violations halfway through its second pass and is off (runs/top-clock-leaves.rst); the
       split belongs at the tree stage of the next build. Top of record (commit d9b7776): slew
       395.8 ps on 154 pins, now at the repair's own hold buffers on long wires; the port register
       53.7 ps; clock slew 96.2 ps on 46 pins.

       The top built again from its tree (commit 31f00f0, runs/top-tree-common-point.rst) splits
       the leaf nets and hooks the port register at the tree stage, repairs slew again after the
       global route's hold repair, and ends with drivers of slew violations on SLVT: clock slew
       and port skew pass, and slew is over on 10 pins of 7 long nets (343.3 ps), whose drivers
       are already SLVT or are flops; those need larger drivers and routing again.

       The top built again on the register-file grid (commit 3647c84) repairs slew at global route
       20% under the limit (135 violations on its estimate to none) and ends with 7 pins over
       (358.1 ps), six of them drivers of header messages into slices 2 and 3 that keep their
       flavour for the partitions' hold floor. Port skew and clock slew pass. With the views'
       input pin limits (commit 6a01b54) it is over on 1,281 pins at SS, 1,274 of them partition
       inputs that no check had judged before (runs/top-closure.rst). Open.
   * - C6
     - Top static IR drop 10.9% on VSS at a register file, which one M5 strap of each rail crossed;
       one M4 spacing violation at a band strap.
     - serious
     - Each register file has a grid of its own up to the mesh, and the mesh puts every bump on a
       crossing of its own rail's M8 and M9. The band's M5 rails stand apart, so no 88 nm M4 slot
       is left between their via stacks.
     - runs/top-power-grid.rst

       Result on the old placement: 2.79% at the worst register file and 3.13% at the worst cell
       in sign-off (7.5 mW a file), 1.71% with our own report at the specification's 2 mW. On the
       top of commit b24d634, before repair: sign-off 2.58% on VDD and 2.78% on VSS, at cells
       beside the register files; our own report 1.34% and 1.37% at 2 mW, and 1.81% and 2.77% at
       7.5 mW: on VSS it agrees with sign-off, on VDD it reads lower (its cells at the default
       activity), so it does not show that VDD would pass at 2 mW. The top of record (commit
       d9b7776) reads the same 2.58% and 2.78% in sign-off. The bump array had no VSS row along
       the band's north edge, where the register files and the logic around them draw; the row at
       128 um completes the array, and on the top of commit 31f00f0 sign-off reads 2.50% on VDD and
       1.72% on VSS. VDD's nearest row stands 22 um below the hot spot, so what is left is in the
       band's lower grid around the register-file column.

       The hot spot was one rail: the first row beyond a register file's halo had no M2-M5 stack
       over the column, since pdngen kept the band's straps a halo away. The register files' grid
       halo is now halved along their north and south edges, each register file has M6 straps of
       its own, and the band's M5 straps stand 2.7 um apart a rail (runs/top-power-grid.rst). The
       top built again on that grid (commit 3647c84) reads 1.72% on VDD and 1.59% on VSS in
       sign-off, at 7.5 mW a register file. Closed.
   * - C7
     - Flat timing's shift mode timed ``scan_en`` into the AXI reader's clock gate at -587.7 ps,
       a path that sign-off's shift mode does not have.
     - minor
     - The flat run keeps the case on ``scan_en`` and reads the sequential Liberty that sign-off
       times with.
     - ``make flat-timing``

       Result: shift setup +556.4 ps, as sign-off. The flat run also counted its port budgets
       from the mean clock arrival over every register, the partitions' included, where the top's
       sign-off sees the partitions as macros; it now takes the top's own registers, and func
       setup on the top before repair went from -52.8 ps to +10.8 ps, the top's own figure.
   * - C8
     - Throughput margin (V3): a surface at exactly 27 bits a pixel gave 7975 and 188.
     - moderate
     - See V3. The slice's return-bus register costs one cycle, which the latency margin allows.
     - ``+case=exact27``

       Result: 8000 and 128; workload and exact-27 hold 8000/128 up to 160 fabric cycles.
   * - C9
     - No check of the FIFO pointers' Gray coding; four mutant survivors at the top.
     - moderate
     - A checker bound to both FIFOs' pointers in our own Gray check, since sign-off refuses a bench
       that reaches inside the design. Tests that hold every link on its last beat through a core
       reset, and a skewed case with a full-rate check, kill the return bus's open-flag and the
       link's reset-term survivors. The word-release gap test is redundant: the target word is
       always 1 to 64 words above the free pointer, and a probe on the mutant's condition counted no
       cycle in 76 runs. Bit 0 of the room count is unreachable: the room is W x 256 less
       (8 x offset + lead bits), with lead bits 0, 52 or 116, so it is even, and its only reader
       compares it with a length that is a multiple of 16.
     - ``make gray-check``; ``signoff run signoff/fbd_top.toml --only mutants``

       Result: GRAY PASS, and every run fails on a copy with a binary pointer; mutants 28 of 30.
