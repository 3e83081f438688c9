Gap-word start, field priority and header skid: RTL and the slice's layout
==========================================================================

Session of 2026-12-28/29, sign-off 1.6d. Three cases still lost cycles against "a slice decodes a
superblock in 128 cycles in any mode" after the aligner and narrow-window mends
(runs/aligner-window-rework.rst). Two are in the decode slice's aligner and one on the top's return
bus. The slice was laid out again from synthesis; the top was not.

Faults and mends
================

- Start in a gap word. A sub-block that ran past its declared size could be followed by one that
  starts below the residual port's current word, in a word that the window had skipped as a gap or
  given up. The window acted on the move back only at the load, so the word was read after the load
  and the port waited up to three cycles for it. The window now reads the next start's word below its
  start as soon as the next start is known from its field request or decoded fields
  (``fbd_behind_read``). Offsets never decrease, so every word from the one after the next start up
  to the window's start is still in its slot. A next start four words below the current end shares
  its slot with the end word; the next sub-block then takes the slots after the end word and its
  first three words are read again under that skew.
- Field request behind the window. The leading-field port read only in cycles that the window left,
  and after a sub-block at the widest residuals, with return-bus writes at 2 in every 4 cycles, the
  window spent them on the next sub-block's residual words while that sub-block's field request
  waited for a gap word. The field request that the next load needs now goes ahead of the window's
  reads of the next sub-block's words.
- Heavy slice in a narrow window. With one slice at a 32-word superblock at every turn, its payload
  was still arriving when its decode started. A header fill held the return bus 6 cycles beyond its
  own 8, because a header beat could go only while the fill buffer's two credits allowed, and the
  heavy slice's beats queued behind it. A header skid register beside the bus register now takes a
  header beat that the fill buffer cannot take yet, so the beats behind it go on. A fill holds the
  bus 2 cycles beyond its 8. The header unit's interface is unchanged.

Bench
=====

Each fault has a segment in the bench, each seen to fail on the RTL before the mends (commit
c94f4ee) in both revisions:

.. list-table::
   :header-rows: 1

   * - test
     - before the mends
     - after
   * - hits case: overlapping layout with a start in a gap word, T = 240, W = 8, then random
       layouts of that kind
     - 144 superblocks over 128 cycles, longest 132
     - 184 starts checked, none over 128
   * - errors case: 16-wide window on pitch 222 from x 51, slice 1 at 32 words at every turn, 536
       beats in every 20 requests
     - 7999 and 132 (base), 7999 and 131 (mode-11 revision)
     - 8000 and 128
   * - skewed case: widest sub-block, gap word with the next fields, residuals from the word after,
       slice 1 at 32 words at every turn
     - 7 superblocks over 128, longest 130
     - 1016 starts checked, none over 128

The second and third segments depend on the phase of the return bus: random streams of the second
kind lost cycles in 4 of 100 seeds before the mends, and the stream in the bench is one that did.
A change that moves the traffic by a cycle could make them pass without mending their cause, so the
return bus's mend was also run on 240 generated surfaces of the same kind (windows 16 to 21 wide
on pitches 152, 222, 315 and 412, RGBA8888 and RGB101010A2, one slice at 32 words at every turn,
memory latency 128; 160 at 536 and 80 at 540 beats in every 20 requests). Before the mends five of
them lost cycles (7998.8 and 133, 7999.4 and 131, 7999.9 and 129 twice at 536; 7938.6 and 164 at
540); with them none did. Those surfaces and their generator are hand runs outside the tree.

All twelve runs pass at every level through ``signoff run --only lock,design,bench``, and in the
mode-11 revision (``make eco-bench``). ``make fourstate`` passes. The two new return-bus assertions
were seen to fail on a bad input: the skid register's count with one credit too many at reset
(the assertion on ``header_space`` fired), and one credit too few for the header unit (the
assertion that no header beat reaches the bus register while the skid register is full and
waiting fired). The Averaging window section's exception for a slice at
32 words at every turn is gone. Its other exception, a run of n superblocks over about 28 n + 56
beats, was not run again and stays.

Slice
=====

The slice was built from synthesis on the mended RTL (commit 112e2e5, twelve threads, 66 minutes
from synthesis to the post-route repair) and signed off:

.. list-table::
   :header-rows: 1

   * - figure
     - slice before (commit 43cd1ed)
     - slice now
   * - cells after synthesis
     - 34,561
     - 34,757
   * - setup / hold at sign-off
     - +1.7 / +7.6 ps
     - +6.5 / +5.6 ps
   * - utilization
     - 45.7%
     - 45.9%
   * - SLVT share
     - 2.6%
     - 3.8%
   * - wire length
     - 221,170 um
     - 227,480 um
   * - global-route overflow, SRAM pins on track
     - 0, 797 of 797
     - 0, 797 of 797

``signoff run signoff/fbd_slice.toml`` passed 28 checks and failed ``record`` alone, on the wire
length against the earlier layout's figure (227,480 um against 221,170 within 4,420). The figures
were recorded from this run (``flow/scripts/record_figures.py`` with the other levels kept), and a
second full run on the same database gave SIGNOFF PASS, 29 checks. Scan shift passes on all four
chains.

The header unit's RTL did not change. Its layout of commit 43cd1ed was signed off again on the new
bench: SIGNOFF PASS, 29 checks, setup +3.8 ps and hold +5.0 ps as before. The mode-11 patch applies
with new hunk line numbers only, and the revision's bench passes.

The revision's slice was made by the scripted ECO on this slice (``make eco-synth``, then ``make
eco-slice THREADS=10``): 257 cells added or moved of 706 allowed (35,349 instances, 0.72%), where
the ECO on the slice before took 723, so the goals miss is gone. Its timing step began at setup
+10.3 ps and hold -1.2 ps. ``make eco-slice-signoff`` passed 26 checks and failed goals only on the
pending row that no longer applied (removed), record on the earlier ECO's figures (recorded from this
run), and slack on one endpoint: hold -1.7 ps at FF in both modes on ``scan_in[3]`` into
``u_residual/res_moved``'s scan input, which stays pending. Setup passes. ``make eco-scan`` passes.
The top and the revision's top are not laid out or signed off on this RTL yet (README, Open
items).

Top trial: link registers beside the slices
============================================

On the earlier views the top's global route repair had ended at -122.7 ps on
``u_command_decoder/link_last_q[0]``, the register that takes a link's last beat from
``pix0_ready``, which its clock hook had moved 114 ps earlier. A trial moved each such register, and
the gates before it, to the row under its slice beside ``pix_last``, fenced for the legalizer.
Its input paths then met with 130 ps to spare at the tree stage, but the register's output carried
the 445 um wire to the command decoder's pending count instead, and the global route ended with
overflow 157, all in the strip under the slices at x 730 um, where little but M7 passes. It was
not taken. The same run of the unchanged flow repeated the earlier global route exactly, and its
hold repair stalled at -80.5 ps on the request FIFO's scan input (``write_binary[2]/SI``), whose
launching register sits on a gated branch 177 ps earlier at FF than the register tree. It was
stopped after 1,310 iterations.
