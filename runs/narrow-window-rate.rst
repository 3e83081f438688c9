=================================
Rate of a narrow raster window
=================================

Runs of ``fbd_tb`` on the RTL, Verilator 5.046, with a raster window 16 superblocks wide on a pitch
of 412 (RGB101010A2, from x 91 and row 3, 616 requests) appended to a short case as a segment.
Memory latency 128 fabric cycles, compositor always ready, staggered start. W is drawn from 16 to
32 (average about 23.5) and clamped so that every 20 consecutive requests fetch at most 536 beats,
counting each header group once and the unused group past each row's edge.

Cause
=====

Seeds 4, 20 and 27 of 30 gave 7999 and 129 to 132. On seed 20, slice 0 ran requests at W 32, 31,
32 and 32 and stalled 4 cycles on the 13th word of the last one::

    8702 X0 cur 32/0 next 33/1 wp 32     residual port waits, word not yet written

The burst of that word was reserved as soon as two credit words freed, one pair every 6 to 13
cycles, and every stage ahead of the port was quick. Header messages arrived three superblocks
ahead and no more than two job entries were in use.

=============================  ==========  ===============================================
step                           core cycle  time
=============================  ==========  ===============================================
reserved (credit at 2 words)   8470
granted                        8472        2
AR                             8477        5, the request crossing
first R beat                   8654        155 fabric cycles, 27 behind the latency
sent on the return bus         8698        44 in the return buffer
written in the payload buffer  8702        4
=============================  ==========  ===============================================

Over core cycles 5,000 to 21,000 the return bus was never idle. It sent a beat in 79.4% of the
cycles, held a header beat for want of a fill-buffer credit in 10.3%, held a slice's beat by the
2-in-4 rule in 5.6%, and waited for data in 4.7%. A header fill took 20 bus cycles for its 8 beats,
because the two fill-buffer credits came back 6 cycles after each beat (bus fire, read stage, bus
register, the header unit's buffer, its credit register and the top's register of that credit).
The window fetches about two header beats a superblock, so the bus, not the port, was the
narrowest point, and its queue of up to 46 beats added to the port's queue of up to 158 beats
outstanding. The 2-in-4 holds came from back-to-back grants to a slice that was the only one with
a read waiting.

Fix
===

Both changes are in the top's own logic.

- The return bus counts a fill-buffer credit in the cycle in which it arrives from the header
  unit's register. The loop is 4 cycles, and a fill takes 14 bus cycles.
- The read arbiter grants a slice that reads alone no sooner than the fifth cycle after its last
  grant, so that a read of another slice can come between.

On seed 20 the bus then sends in 79.6% of the cycles, holds for a credit in 5.1% and for the 2-in-4
rule in 2.8%, and the return buffer holds at most 25 beats. The burst above spends 17 cycles in the
return buffer instead of 44.

Trials that did not serve:

- A register on the credit kept and counted one cycle earlier (a 5-cycle loop): 59 of 60 seeds,
  14 of 30 surfaces with one slice at 32 words.
- A cap of 176 beats between grant and return bus, with the slice that holds the fewest arrived
  words granted first: no gain over the credit change alone, and worse on bands of 32-word
  superblocks, because when all four slices are heavy there is no slack to give away.
- Eight fill-buffer entries, as a bound on what the fill credits can give: every surface in the
  table below passes but for the aligner's loss, the banded one that still fails after the fix
  included, at the cost of six more 193-bit entries in the header unit, over a thousand flops.

Results
=======

=================================================  ===========  ===========
surfaces (passing runs)                            before       after
=================================================  ===========  ===========
16 wide, 536 beats in 20, seeds 1 to 100           92 of 100    100 of 100
16 wide, 540 beats in 20, seeds 1 to 30            28 of 30     30 of 30
slice 0 at 32 words where 540 allows, 30 seeds     0 of 30      30 of 30
16 to 20 wide, other pitches and edges, 540 beats  24 of 80     78 of 80
the same surfaces at 536 beats                     29 of 80     80 of 80
bands of 4 to 12 requests at 32 words, 18 runs     8 of 18      17 of 18
seeds 1 to 60 at 136 fabric cycles                 46 of 60     60 of 60
seeds 1 to 60 at 144 fabric cycles                 22 of 60     59 of 60
workload at 176 fabric cycles                      7983, 140    7999, 132
exact27 at 176 fabric cycles                       7999, 133    8000, 128
=================================================  ===========  ===========

Before the fix the longest gap was 141 cycles at 536 beats, and 216 cycles with one slice at 32
words. The workload, exact27, the configuration case's window of 177 on a pitch of 312 and the
aligner segment stay at 8000 and 128, and every bench run at both levels passes.

Still failing after the fix:

- One of the 80 mixed surfaces at 540 beats, a window 17 wide, loses one cycle with the word already
  in the payload buffer. That is the aligner's loss under return-bus writes, not this cause. These
  runs used the aligner before its mend of the same change (runs/issue-mends-build.rst), and the
  80 surfaces were not run again on the mended aligner.
- Another, 16 wide on a pitch of 541 with slice 1 at 32 words at every turn, gives 7999 and 135.
  Its burst was reserved 236 cycles before its use and waited 50 fabric cycles behind 157 beats at
  the port and 20 cycles in the return buffer. The same surface at 536 beats passes.
- Bands of eleven requests at 32 words give 7999 and 130 in one of three surfaces at 540 beats, and
  7999 and 139 in one of three at 536. Their slices run in phase, all four heavy together, and the
  port queue reaches 54 fabric cycles. Such surfaces keep to the beats in 20, and the
  specification's Averaging window section lists them as misses of the requirement.

The hits case's two same-cycle rows needed new gaps, because fills now install earlier, and their
first request now has an all-zero header, because the spaced grants let a payload beat return after
the install. The hit still falls in the install cycle of the row's second next-row group in both
rows. The gate-level timing of the new path from the header unit's ``ret_credit`` register to the
return bus was not run. On the routed top of record the same logic has 252 ps of slack at SS from
the top's own credit register, and the header unit's register reaches the top about 110 ps later
than that register's output.
