==========================================
Rate of front-padded 32-word superblocks
==========================================

Runs of ``fbd_tb`` on the RTL of commit d4e6b18, Verilator 5, case ``padded`` (``make rate-check``):
one layer, RGB101010A2, pitch 238, raster order over the whole layer from index 0, 616 requests,
memory latency 128 fabric cycles, compositor always ready, staggered start. Slice 1 takes 32-word
superblocks in the order U, U, P, P:

- U: 16 raw sub-blocks of 64 bytes, used evenly, a word every 4 cycles
- P: sub-blocks 0 to 2 in mode 00 with widths 0, declared 255 bytes each for 7 bytes of content,
  sub-block 3 the same at 111 to 175 bytes, then twelve 7-byte sub-blocks up to W = 32

Every other request has W 16 to 20. Every 20 consecutive requests fetch at most 485 beats, headers
included, and each header group is fetched once (both asserted by the generator).

================  ====================  ==================  ============================
tree              pixels per kilocycle  longest gap         worst request
================  ====================  ==================  ============================
base revision     7962                  148                 233, a P two turns after a U
mode-11 revision  7962                  150                 233
================  ====================  ==================  ============================

The run stays out of sign-off's bench, which CI runs, and fails in both revisions. Scratch runs of
the same generator (not committed):

=====  ===========  ====================  ===================
pitch  U, U, P, P   every slice-1 one U   every slice-1 one P
=====  ===========  ====================  ===================
238    7962/148     8000/128              7993/140
81     7957/157     8000/128              7993/144
88     7969/144     8000/128              7992/140
318    7964/151     8000/128              7994/138
=====  ===========  ====================  ===================

Both formats gave the same figures at every pitch, since the pools make the same sizes. With
sub-block 3 held at 130 bytes every-P gave 7994/140, at 111 bytes 8000/128.

Cause
=====

Request 233 is slice 1's first P after U requests 225 and 229. Its sub-blocks 0 and 1 load on time,
sub-block 2 loads 9 cycles late, 3 loads 8 late and 4 loads 3 late; the residual port loses 20
cycles.

=========================  ==============  ========  =====================  ==========  ========  =========
P word (its use)           freed by 225    reserved  AR (beats out)         R           written   needed by
=========================  ==============  ========  =====================  ==========  ========  =========
15, 16 (sub-block 2)       8922, 8926      8926,     8933, 8941 (138, 133)  9122, 9123  9130,     9125
                                           8934                                         9133
23, 24 (sub-block 3)       8954, 8958      8958,     8965, 8973 (120, 115)  9133, 9134  9146,     9135
                                           8966                                         9149
28 (sub-block 4)           8974            8982      8989 (107)             9139        9157      9140
=========================  ==============  ========  =====================  ==========  ========  =========

Word k of P takes the slot of word k of the U two turns back and is reserved when that U frees it,
about 4k cycles into the U's decode. P needs words 16, 24 and 28 at about its own cycles 15, 23
and 31, which leaves 199, 177 and 166 cycles from the free to the need, against 207, 191 and 183
measured from free to write here. No AR was issued from 8800 to 8864, while every slice's credit
was reserved and lookups waited on row-end header fills; then three fills and every slice's bursts
went out in about 48 cycles, outstanding beats rose from 89 to 151, and AR to R took 176 to 200
cycles for P's words 4 to 10. The return bus then spread the queued beats again (R to write 15 to
18 cycles, against 7). Even word 28's 166 cycles is only the bare round trip, so any queue makes it
late.

The every-P case has the same cause with no queue. Request 305's sub-block 4 loads 9 cycles late
and the port waits 3 more on word 28. The P two turns back freed word 28 at 11207 in its tail of
7-byte sub-blocks, but the pair (28, 29) was reserved only at 11243, when word 29 was freed; AR
went at 11249 with 104 beats out, R came after 146 cycles, the word was written at 11412 and was
needed by about 11403. The problem report expected every-P to pass. Here it does not, because a P
frees its last words late as well as needing them early.

The bound
=========

Words are freed in buffer order and each superblock's words sit in consecutive slots, so with 32
words on a slice superblock n's word k takes the slot of superblock n-2's word k. A U holds the slot
of its word 31 to about its cycle 128. A superblock whose sub-block 0 is declared about 990 bytes
needs word 31 for sub-block 1's fields by about its cycle 8. That leaves about 136 cycles from free
to need, less than the 145 cycles of memory latency alone, so no reservation order meets it, even
with no reservation lag. Other slot assignments do not help either: a superblock needs its words in
address order, since offsets never decrease, and with 64 words and superblock n-1 holding 32,
superblock n has only the slots that n-2 has freed, about (24 + g) / 4 words by the time it must
have reserved a word needed at its cycle g, where a layout can need 29 or more by g = 32.

Attempts
========

Both attempts were made in scratch RTL on a branch of their own and measured by the rate check and
sign-off's bench. Neither is in the tree.

=========================================  ===========================  ==============================
change                                     ``padded``                   other runs
=========================================  ===========================  ==============================
1. header unit: an even word whose         7963 and 147                 every P 7997/143; sub-block 3
   partner is not yet free is read as a                                 at 130 or 111 bytes 8000/128
   single beat when the arbiter holds no
   read of that slice (9 lines, no flops)
2. header unit: words below W that no      8000 and 128 (13,222 beats   every P, every U, 130 and 111:
   sub-block can reach (a sub-block reads  against 13,915)              8000/128; sign-off's bench
   at most 103 bytes from its offset) are                               passes at the top (16 of 16)
   neither fetched nor given a slot, and                                and the header unit (15 of 15)
   the offsets and W sent to the slice
   count live words only (about 80 lines)
=========================================  ===========================  ==============================

Attempt 2 removes the effect of the declared sizes, but not the cause. A layout that spaces
sub-blocks 0 to 5 about 160 bytes apart, so that no word is unreachable, still missed after two U
superblocks on the same slice: 7997 and 137, word 30 written 4 cycles after it was needed, with a
port queue of 24 to 34 cycles. Attempt 2 would also change the specification's rule that exactly W
words are fetched and an AXI error on any of them flags the superblock, and the interface's beats
per superblock, and it grows the parser from about 2,550 to 10,150 generic gates in a naive form.

A full mend needs both the slot assignment and the port. A superblock's words would have to take
slots in the order they are needed rather than in buffer order, and urgent reads would have to be
kept out of the port's queue, with outstanding beats held near the latency-rate product and grants
given to the slice whose next word is needed soonest. That touches the slice's payload buffer and
word freeing, the header unit's payload issue and the top's arbiter, which is an architecture
change with its own review. It was not made, and the miss stands in the specification's Averaging
window and in the README's open items.

Not run: the mode-11 revision with either attempt, synthesis on ASAP7, mutants and coverage of the
attempts.
