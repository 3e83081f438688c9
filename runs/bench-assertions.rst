=================================
Bench checks and mutant survivors
=================================

The frozen RTL's mutant run at the top caught 26 of 30 mutants. We added three checks to ``fbd_tb``
for the survivors that a test could reach, and tried a fourth for the crossing FIFOs' Gray pointers.
The bench keeps its twelve runs at every level. Two stream runs gave way to the new cases
(``+case=random`` and ``+case=pages``), whose vectors still run under ``+test=backpressure`` and
``+test=core_reset``. With the new checks, ``signoff run signoff/LEVEL.toml --only
lock,design,bench`` passes at every level (16 of 16 bench items at the top, 15 of 15 in each
partition).

Full rate on a skewed stream
============================

``+full_rate=N`` makes the bench check that each link starts every superblock of the first N
requests within 128 core cycles of its previous one. The ``skewed`` case sends every dense
superblock to slice 3, so that slice's payload beats come back to back and the return bus must
hold it to 2 beats in 4 cycles while the other slices still keep their rate. The run with
``+case=skewed +full_rate=128`` prints::

    full rate: 124 superblock starts of the first 128 requests, each within 128 cycles of the one before

It catches the return bus's open flag of slice 3 stuck at 1 (survivor 13).

Reset on last beats
===================

The core-reset test ends with four requests, one a link, each held on its beat 127 by ``pix_ready``
while ``pix_last`` is high. A core reset of the minimum length then arrives, and one more request
follows it. The link monitor now reports ``pix_last`` or ``pix_error`` high while ``pix_valid`` is
low. During a core reset it waits for the fourth core edge, because the slices' link registers
take the reset only after the two tree registers and the slice's own reset register. The run
``+case=resets +test=core_reset +seed=8`` prints::

    summary: AXI 1611 bursts (40 header fills), 3287 beats, 0 SLVERR beats; resets core 3 fabric 0, 4 first-cycle accesses; 9154 core cycles

It catches the pixel link's reset term of ``pix_last`` stuck inactive (survivor 25).

Gray pointers
=============

The check is a small checker module with one instance on each of the four crossing pointers
(``write_gray`` and ``read_gray`` of ``u_return_buffer`` and of ``u_request_fifo``). At each edge
of its own clock a pointer may change at most one bit. The edge at which that side's reset acts is
left out, and checking starts once the reset has been seen. On a copy of the tree whose return
buffer passes its write pointer in binary, every bench run fails::

    signoff run signoff/fbd_top.toml --only lock,design,bench
    FAIL  bench        0 of 12 items passed, 24 s
            fail run/case=workload,floor_pixels=8000,ceiling_gap=128: %Error: fbd_tb.sv:1426: Assertion failed in fbd_tb.dut.u_return_buffer.u_write_gray_check: return buffer write pointer 0000001 to 0000010 changes more than one bit

On the real RTL the same bench passes its 12 runs (16 of 16 items). Sign-off's design check,
however, fails any bench that reaches inside the design. It counts hierarchical references and
``bind`` statements alike::

    FAIL  design       13 of 14 items passed, 5 s
            fail bench/inside: 4 places where the bench reaches inside the design: tb/fbd_tb.sv:1430 bind fbd_return_buffer, ...

The check is therefore not in the bench that sign-off judges. Our own script binds it into the same
bench outside sign-off (below), and the sign-off item stays pending with this reason.

Mutants at the top
==================

``signoff run signoff/fbd_top.toml --only mutants``, 30 mutants over all modules and 20 in control
logic:

========================  ================  ===============  ============
bench                     all               control          survivors
========================  ================  ===============  ============
frozen RTL's bench        26 of 30 (86.7%)  20 of 20 (100%)  2, 5, 13, 25
full rate, last beats     28 of 30 (93.3%)  20 of 20 (100%)  2, 5
========================  ================  ===============  ============

Run again on the final tree, the check gives 28 of 30 and 20 of 20 with the same two survivors::

    PASS  mutants      2 of 2 items passed, 796 s
            note: survivor 2 (all): rtl/fbd_word_release.sv:84: 'target_gap != 7'd0' stuck at 1, in the logic of u_slice2.u_release.below_target
            note: survivor 5 (all): rtl/fbd_field_request.sv:180: u_slice0.u_request.req_room[0] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 15)

The two survivors change no output, so no test can catch them.

- Survivor 2, ``target_gap != 7'd0`` stuck at 1 in ``fbd_word_release``, lets a word be freed
  when it is exactly at the window's target. A word is freed only while ``free_rel < limit_q``,
  and the limit is the lowest of W, the residual pointer's word and the next sub-block's first
  word, one cycle old. The target, also one cycle old, is the lowest word that a port waits for:
  the residual port's word, the leading fields of the sub-block that it starts next or of a later
  one, or the first residual word of the next sub-block. Offsets never decrease (they are clamped
  at 1024 bytes), a port on a later superblock reads at or beyond ``sb_base`` plus W, and
  ``limit_q`` is zero in the cycle after ``done``, when ``sb_base`` and the head move. Every freed
  word is therefore below the target, which lies 1 to 64 words above ``free_ptr``. A probe on the
  freeing condition with the gap at zero, in a copy of the RTL, counted no cycle in the 12 runs
  or in 64 more runs with other seeds, ready rates and memory latencies.
- Survivor 5, bit 0 of ``req_room`` stuck at 1 in ``fbd_field_request``, is the parity of the
  leading fields' length (0, 52 or 116 bits), which is always 0. Its only reader compares the
  sub-block's length, a multiple of 16 bits, with the room, and an even length exceeds an even
  room exactly when it exceeds that room plus 1.

Not checked
===========

- The Gray coding of the crossing pointers in sign-off's own bench run, as above. Our own Gray check
  covers it.
- Coverage was not run again after the two stream runs gave way, and gate-level runs of the new
  cases were not made.

Gray check outside sign-off
===========================

Since ``fbd_tb`` cannot hold the checker, we run it from our own script. ``tests/gray/gray_check.sh``
builds the top's bench with Verilator from the files that the design description lists, adds
``tests/gray/fbd_tb_gray_check.sv`` with its four ``bind`` statements, and runs 8 of the bench's 12 runs:
the workload, both backpressure runs and every fabric-reset, core-reset and reset-sweep run. A run
passes when it prints ``BENCH PASS`` with no error and all four pointers have moved. An optional
first argument names another tree, so a copy can be checked the same way. On the working tree it
takes 23 s at 2 threads, build included::

    tests/gray/gray_check.sh
    pass  case=resets,test=reset_sweep,seed=9,verilator+rand+reset+2: 4 pointers, 932 steps
    GRAY PASS

On a copy of the tree whose return buffer passes its write pointer in binary, all 8 runs fail at
the pointer's first step from 1 to 2::

    tests/gray/gray_check.sh build/h10/bad build/h10/bad_gray
    FAIL  case=resets,test=reset_sweep,seed=9,verilator+rand+reset+2: [78.0 ns] %Error: fbd_tb_gray_check.sv:32: Assertion failed in fbd_tb.dut.u_return_buffer.u_write_gray_check: return buffer write pointer 0000001 to 0000010 changes more than one bit
    GRAY FAIL

Pointer steps checked on the working tree, summed over the four pointers:

=========================================  ======
run                                        steps
=========================================  ======
case=workload (floor and ceiling)          82594
case=errors, backpressure, seed 5          13784
case=random, backpressure, seed 10         43628
case=resets, fabric_reset, seed 7          9157
case=config, fabric_reset, seed 11         12513
case=resets, core_reset, seed 8            9471
case=pages, core_reset, seed 12            20225
case=resets, reset_sweep, seed 9           932
=========================================  ======

The check runs as ``make gray-check``. Sign-off does not see it, so the item stays open there until
the assertions move into the FIFOs.

Partition survivors, second draw
================================

The full sign-offs of the slice and the header unit each draw their own mutants. Both passed their
bars and left survivors: 1, 17, 21, 95, 101 and 104 in the slice, and 13, 17, 92, 102 and 107 in
the header unit. We answer the three that a test reaches with one more paced section in the hits
case, and argue the rest below. The bench keeps its twelve runs. Only the hits case changes, and
the workload and exact27 runs keep their stimulus and figures.

Far row in the hits case
------------------------

The section uses layer 0 with a pitch of 1056 and a row at index 401280, where bits 17 and 18 of
the index are set. It comes after the narrow request, which used to end the paced section. It
contains 36 requests and 40 fills, a multiple of 8, so the sections after it find the fill table
entries where they were before.

- From x 8 to 80 each request hits the group that the request before it prefetched. Those
  prefetches pass through all eight fill table entries, and each group is asked for again.
- Group 0 and group 8 share sets 0 to 7, one in each way. A hit on group 0 makes group 8 the
  older line, so the miss on group 16 must evict group 8 and the next request must hit group 0.
- Pairs of requests in one group, a miss and then a hit, put demand fills into every entry. The
  hit at x 280 moves them to the other parity.

The fills of the paced section are checked one by one against the cache model, as before. A new
model test (``test_hit_makes_the_other_way_the_victim``) holds the replacement rule. It fails
when a hit leaves the victim unchanged.

Each mutant run below uses the sign-off's own mutated build on ``+case=hits +test=hits``:

=========  =====================================================  ==========================================================================
mutant     change                                                 first error
=========  =====================================================  ==========================================================================
header 92  ``hit_update`` stuck at 0 for ``lru``                  ``header fill 110 at de2929d500, the model expects de2929d600``
header 17  bit 47 of entry 2's load stuck at 0                    ``header fill 124 at de2929fd00, the model expects de292a0000``
header 13  bit 7 of ``~next`` stuck at 1 in ``is_successor``      ``header fill 93 at fde4e48400, the model expects de2929d500``
=========  =====================================================  ==========================================================================

- Header 17 drops a key bit of a demand fill in entry 2, so the cache gets a wrong tag and the
  pair's second request misses. The chain of next-group fills did not catch it, but the demand
  pairs did. This fits the 56-bit value after the demand candidate, which has no ``row`` bit
  because that bit is constant 0 there. Bit 47 is then bit 15 of the key, which is bit 18 of the
  index. The section sets index bits 17 and 18, so the other reading is covered too.
- Header 13 fetched group 132 twice for the narrow request (index 1048 on a pitch of 4, with bit 7
  set in both groups): once as the next group and once as the next row's second group. That
  extra fill came last in the paced section, where the bench compares no fill beyond the list, so
  it went unseen. With the far row after it, the extra fill takes the place of the far row's
  first fill. A copy with the same change applied by hand to the second ``is_successor`` call of
  ``want_row_next`` fails in the same way.

The run is longer but the bench total is not:

=========================  ==========  ==========
hits run                   before      after
=========================  ==========  ==========
paced requests             66          102
paced header fills         93          133
core cycles                146,737     168,973
wall time, same build      5.9 s       6.8 s
=========================  ==========  ==========

``signoff run signoff/fbd_top.toml --only lock,design,bench`` on a copy of the tree passes 16 of
16 items, and its twelve runs take 20.2 s in all. ``make vectors-check`` and
``make eco-vectors-check`` pass.

Arguments
---------

Every argument here was worked out by hand and none is a proof. Header 102 and 107 and slice 95,
17 and 104 change no output. Slice 1, 21 and 101 change only the cycle at which some pixels leave,
and no bench case moves a superblock past the 128-cycle bound, so they remain survivors.

- Header 102 and 107, the reset term of fill entries 6 and 5's clock gate. The entry registers
  have no reset and load only when ``entry_write[j]`` is set, so without the term they differ
  only in a cycle where ``entry_write[j]`` is set while ``entry_open`` is low. From reset,
  ``alloc_ptr`` equals ``head_ptr + count`` modulo 8, because both sides move by ``alloc_count``
  and ``fill_done``. A write at ``alloc_ptr + d`` needs ``cand_valid`` and ``room[d]``
  (``count + d < 8``). Its age is therefore ``count + d``, and that entry is spare. Every write
  thus falls in a cycle when the gate is open anyway.
- Slice 95, the reset term of the field request's ``u_req_gate``. The ``req_*`` registers have no
  reset. Without the term they keep their pre-reset values instead of loading the select stage's
  values during reset. After reset ``req_valid`` and ``req_fresh`` are low, and every reader is
  qualified by them. In the field port these are ``field_ok``, ``lf_open`` and the field load,
  and ``have_cur`` and ``have_next`` reload at ``req_fresh``. In the slice it is ``ahead_need``,
  which needs ``req_valid & !req_fresh``. The residual port's ``ahead_skew`` samples
  ``req_start_abs`` every cycle, but is read only under ``ahead_need``. ``sel_move`` loads the
  registers at the edge where ``req_valid`` rises, so no reader sees a value from before it.
- Slice 104, ``!ctx_valid[p]`` stuck at 1 in context 1's bypass. ``write`` at cycle t means
  ``lf_fire`` for parity 1 at t-1. That needs ``busy[1]`` low, and ``busy[1]`` covers
  ``ctx_valid[1]`` and a parity-1 ``fld_valid``. So ``ctx_valid[1]`` is low at t whenever
  ``write`` is high, and ``bypass`` equals ``write`` with or without the mutant. This holds from
  reset, since both flags reset.
- Slice 17, tile buffer 1's ``we_in`` stuck at 1. A read-only cycle of buffer 1 also writes
  ``pix_word`` at ``read_count``. The read still returns the old word, because the macro model
  (``tb/models/fakeram7_128x64.sv``) reads before it writes. The word written is the one just
  read. It is read again only after the buffer's next fill, which rewrites all 128 addresses
  before ``pending`` rises, because ``write_addr`` is a permutation of ``write_count``. A core
  reset clears ``pending`` and restarts the count. The argument holds only for a macro that
  returns the old word on a write.
- Slice 1, ``arrive & (arrive_gap == 3)`` inverted in ``can_free`` (the netlist compares the gap
  with 3). The fourth word of a cycle is then freed only while its read returns, so in other
  cycles at most three are freed. Words are freed early or late but never wrongly. No word freed
  at the same time as its read returns is read again, and ``word_free`` still returns one credit
  a cycle. Only the time of ``done`` can move. At a superblock's end at most 8 words are left,
  because sub-block 15 declares at most 255 bytes. We probed a copy of the RTL with a 32-word
  superblock, 8 words left at its end, in the aligner segment. There ``done`` came 1 cycle ahead
  of the last tile-buffer write, and 0 cycles ahead with the mutant. The link waits for both, so
  no beat moved. A superblock with 31 words freed during sub-block 15 gave the same result. The
  twelve runs end on the same core cycle with or without the mutant. We did not keep those cases.
- Slice 21, the slot compare stuck at 1 in ``back_held``. The mutant differs only in a load
  cycle where a word between ``pend_abs`` and the fetch pointer is not in its slot. Such a word
  was read under the same skew, is never freed (the release limit stays below ``pend_abs``), and
  would have been overwritten only if the pointer were five or more words on. So the only such
  word is one whose read returns in that cycle. The mutant keeps the pointer where the design
  refetches, and the word then loads its slot under its own tag. The pixels are the same and
  come no later. All twelve runs end on the same cycle.
- Slice 101, ``write`` stuck at 0 in ``ctx_ready[0]``. An even sub-block's context loads a cycle
  after it is written instead of in the same cycle, from a stored copy that equals the bypassed
  fields. The mutant moves the runs' end by -136 to +146 cycles. No rate-checked superblock goes
  over 128 cycles, because the slice rarely waits on an even context. Only a case in which every
  even context arrives in the cycle it is needed, at full rate, would catch it. We did not find
  one.

Not checked
-----------

- The three timing-only survivors (slice 1, 21 and 101) are not caught.
- The bench still compares no header fill beyond the model's list. The far row closes that gap
  for the narrow request, but only where a checked section follows.
- Neither partition's mutant run was repeated on the new vectors. We ran only the drawn mutants
  on the hits run, plus the hand-applied copy of header 13 through a whole bench run.
