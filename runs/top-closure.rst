==============================================
Partition pin slew and the top's closure stage
==============================================

Flat timing on the top of commit 3647c84 (runs/top-rebuild-grid.rst) missed setup by 68.0 ps at SS
on 66 endpoints, all behind the message repeater's west outputs into slices 0 and 1, while the top's
own sign-off met those paths. This record finds the cause, changes the partitions' views and adds a
closure stage to the top's build.

Cause
=====

Read with the flat timing's own session (``flow/scripts/flat_timing.tcl``, func, SS), the worst path
runs from ``u_message_repeater/west_msg[15]`` through ``place10137`` (BUFx5 SLVT), whose net
``net10129`` carries 70.8 fF of wire to ``hdr_msg[15]`` of slices 0 and 1::

  place10137/Y (BUFx5_ASAP7_75t_SL)        slew   31.8 ps           1234.6 ps
  u_slice0/input290/A (BUFx2_ASAP7_75t_L)  slew  991.1 ps  +329.2   1563.8 ps
  u_slice0/input290/Y                      slew   49.0 ps  +137.2   1701.1 ps
  slack                                                              -68.0 ps

The top's extraction gives the branch to slice 0 a segment of 3,141 ohm with 17.8 fF of coupling to
one neighbour. The slice's view (``write_timing_model``) gives ``hdr_msg[15]`` scalar setup and
hold constraints, taken at the pin's ideal slew, and no ``max_transition``, so neither the top's
design repair nor its sign-off's slew check looked at the slew there, and the top's timing takes
the slice's input buffer at its ideal-slew delay rather than the 137 ps that 991 ps of slew costs.

Read at SS in a session of sign-off's own top files (its netlist, extraction and constraints, with
the views), 1,418 of the 2,769 partition input pins stood over 300 ps: the scan inputs of slices 2
and 3 and of the header unit at 2.1 to 6.6 ns (driven by BUFx12f repeaters across the strip), and
the return bus's and message repeater's outputs into the slices up to 1,363 ps. Flat timing met all
but the 66 endpoints above, since most of those paths have slack to spare; the slew itself was
never judged.

Fix
===

- Views (``flow/scripts/view_pin_limits.tcl``, commit 6a01b54): every timed input pin of a
  partition's view, for the top and in the hand-off, carries the kit's own
  ``default_max_transition``, 320 ps, as its ``max_transition``. Clock pins, supply pins and inputs
  without a timing arc (the header unit's unread ``ret_data`` bits) get none. The views of the
  partitions of commit 1bf3e12 were written again and differ from the earlier ones only by those
  lines (570 pins of the slice, 420 of the header unit). The top's design repair and its sign-off's
  slew check now see those pins as they see every cell pin.
- Closure stage (``flow/scripts/top_closure.tcl``, flow variant ``closure``, between the route and
  the routed SLVT step): design repair at a 10% slew margin on the extracted wires, then every path
  into a partition pin held to the partitions' hold floor of 20 ps with their setup margin of 25 ps
  (``rsz::repair_hold_pin`` a pin at a time), setup and hold repair at 5 and 2 ps, legalization of
  the new and resized cells alone, and detailed routing of their nets and of the nets of every cell
  within 2 um (``flow/scripts/reroute_changed.tcl``). The SLVT step then starts from its database.

The next build of the top sees the limits from its placement on, so its closure stage should find
far less to do.

Runs
====

From the routed database of commit 3647c84 before its SLVT step (flow extraction)::

  CLOSURE before: setup -80.7 ps, hold 6.2 ps, slew violations 1405, capacitance violations 0, partition pins over their limit 1319 (worst 6609.3 ps)
  [INFO RSZ-0038] Inserted 1809 buffers in 1017 nets.
  CLOSURE design repair: setup -80.7 ps, hold -26.2 ps, slew violations 13, capacitance violations 0, partition pins over their limit 6 (worst 523.4 ps)
  CLOSURE round 1: 249 partition pins under the hold floor
  CLOSURE round 2: 0 partition pins under the hold floor
  CLOSURE timing repair: setup 5.1 ps, hold 10.8 ps, slew violations 13, capacitance violations 0, partition pins over their limit 6 (worst 523.4 ps)
  REROUTE cells changed: 2488
  REROUTE cells beside them: 10167
  REROUTE nets: 16255

The partition pins' hold repair added 387 buffers (up to five a pin): the repeaters took the slow
wires out of those paths, and the views ask 225 to 236 ps of hold at a slice's message pins. The
setup and hold figures after the repair count the new nets without wires (EST-0027), as the
partitions' post-route repair does; the SLVT step that follows times the routed database.

A first attempt at seven threads was stopped by the kernel at 21 GB, 1 h 51 min in, in the second
pass of detailed routing, while two partition study builds shared the machine (about 14 GB each);
the header unit's study build was stopped, and the run above started again from the same
database at fourteen threads while the slice's study build finished its last minutes; it gave the
same counts to the line up to routing.

Detailed routing of those nets ended its first pass with 28,461 violations (49 min at seven
threads, 26 min at fourteen) and its second with 3,081 (35 min), and then stopped at the start of
the third::

  [ERROR DRT-1231] Pin u_return_buffer/g_bank\[2\].u_bank/u_macro/wmask_in[59] does not have access point

after 1 h 13 min in all. The pin lies on the register file's west edge (440.03, 124.85 um), on a
constant net; a probe that made the same changes and legalized them wrote the database before
routing, and no cell within 5 um of the pin was new or had moved. The reroute rule routes every net
of a cell within 2 um of a changed one again, and a register file is such a cell as soon as any
changed cell stands within 2 um of its outline, which would take every net on its pins; whether
that happened here was not checked. The stage is off by default until a run finishes
(``TOP_CLOSURE ?= 0``).

Third run (commit 2219e64, fourteen threads): a partition or register file no longer counts as a
neighbour, and after DRT-1231 the named pin's net and every net with a pin within 2 um of it lose
their wires, take fresh guides, and the router runs again. The changes were the same (2,488 cells);
10,161 cells beside them rather than 10,167, and 15,199 nets routed again rather than 16,255, so
the neighbour rule's standard cells, not the blocks, make most of the reroute. The router ended its
first pass with 29,444 violations and its second with 3,150 (37 min), and met DRT-1231 on the same
pin at the start of the third; the retry took that pin's net and 55 nets beside it out and started
the router again, whose passes then ended at 13,169 and 4,199, and whose third stood at 3,851
at 60% of it, about an hour and a half into routing, when the run was stopped for this record's
commit; its database was not written.

What the design repair left
---------------------------

A probe that ran the stage as far as the design repair (same database and settings) listed the 13
slew violations left behind, 6 of them at partition pins (``u_slice2/ret_data[58]`` 523.4 ps behind
``place9485``, ``u_slice1/scan_in[0]`` 373.3 ps behind ``wire4691``, ``u_slice1/ret_data[175]``
368.0 ps, and three under 331 ps). Those nets kept their routed wires: the design repair's own
estimate of them was under the limit, while their extraction was over it. A stage that repairs on
extracted wires needs a second round after the new route's extraction, or a tighter margin on
routed nets.

The top of record against the new views
=======================================

Sign-off's electrical check on the top of commit 3647c84 with the views of commit 6a01b54
(``signoff run signoff/fbd_top.toml --only electrical``)::

  fail slew/func/SS: 1281 pins over; worst u_slice3/scan_in[1] 6.609 ns (at most 0.32), u_slice3/scan_in[2] 5.042 ns (at most 0.32)
  fail slew/func/TT: 952 pins over; worst u_slice3/scan_in[1] 6.562 ns (at most 0.32), u_slice3/scan_in[2] 5.005 ns (at most 0.32)
  fail slew/func/FF: 817 pins over; worst u_slice3/scan_in[1] 6.539 ns (at most 0.32), u_slice3/scan_in[2] 4.987 ns (at most 0.32)

1,274 of the 1,281 pins at SS are partition input pins; the other 7 are the earlier record's. The
full sign-off of the top of record (runs/top-rebuild-grid.rst) ran on the views without the limits
and stands as it was run; with the views as they are now, the top's electrical item fails on these
pins.

Next
====

- The top's next build reads the limited views from placement on, so its placement and global
  route repair the nets into the partitions as they repair any other net, and the closure stage
  keeps only what extraction shows after routing.
- The closure stage's reroute: leave a macro out of the neighbour rule (route its nets again only
  where they are touched), and after DRT-1231 take the named pin's net and its neighbours' wires
  out and route again, the usual way past DRT-1231 on a routed block; then a second design repair
  on the new route's extraction.
