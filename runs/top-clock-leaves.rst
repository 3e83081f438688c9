=====================================
Top clock leaves after routing
=====================================

The top of commit b24d634 (runs/top-build-frozen-outline.rst), routed with no violation, missed
two clock items of sign-off before its repair (``signoff run signoff/fbd_top.toml --only
slack,clocks,electrical,routing -D variant=base``)::

  port_skew/func/SS/clk_core  53.3 ps (at most 47.2), u_reset_control/u_core_sync/stage[2] at 766.3 ps, mean 713.0 ps; 1 of 76 port registers over
  slew/func/TT                97.0 ps (at most 60), u_return_buffer/u_write_pointer_sync/meta[5]/CLK; 52 of 5,265 pins over

Causes
======

Read on the routed database with the flow's own extraction (build/me/clk_slew.tcl and
clk_top2.tcl, typical and slow corners). The pins over 60 ps sit on eleven leaf nets whose loads
stand far from their driver: the tree builder's sink clusters on the top's sparse registers reach
up to 150 um. Examples (driver position, load span, worst pin at the typical corner)::

  clknet_4_6__leaf_clk_core_regs    driver x 410 um, 16 loads at x 467 to 475 um        92.0 ps
  clknet_leaf_10_clk_core           driver x 383 um, loads at x 361 and 516 um          125.6 ps
  clknet_4_0__leaf_clk_core_regs    driver x 345 um, 6 loads at x 272 to 345 um         68.5 ps
  clknet_leaf_3_u_return_bus/bus_clk driver x 435 um, one load at x 409 um of 18         88.0 ps
  clknet_leaf_2_u_return_bus/east_clk driver x 587 um, 22 loads at x 534 to 646 um      68.3 ps

The late port register is the core reset synchronizer's last stage, which drives the partitions'
resets and the command port. It hangs on clknet_4_10__leaf_clk_core_regs, at the end of the register
tree's slowest branch (67.6 ps in the first-level buffer's long wire), 816.8 ps at the slow corner
in the flow's timing against 778.5 ps at that leaf's parent.

Fix: a clock stage between route and repair
===========================================

flow/scripts/top_clock_leaves.tcl, in the flow variant ``clock``; the repair then starts from its
database. Both fixes are rules, not hand edits:

- A leaf net (loads that are registers, clock gates, tree buffers or the tree builder's dummy loads,
  at least one a register or gate, none a partition or macro) whose loads stand more than 25 um
  from the driver is split into groups of that radius. The group nearest the driver stays on it;
  each other group gets a copy of the driver, of the same cell and fed by the same net, at its
  centre, so its pins keep their depth in the tree. Where no group is near, the driver moves to the
  largest group.
- Each register named in the top's ``CLOCK_EARLIER`` moves to the ungated clock net below the same
  head within 25 um whose estimated arrival comes nearest 20 ps ahead of its own.

Only the new and moved cells are legalized, and only their nets and those of the cells within 2 um
are routed again (flow/scripts/reroute_changed.tcl).

First run (commit of this record, twelve threads)
=================================================

On the routed database of commit b24d634, before its repair::

  CLOCK hook u_reset_control/u_core_sync/stage[2]$_DFF_PN0_ from clknet_4_10__leaf_clk_core_regs (816.8 ps at the slow corner) to clknet_3_5_0_clk_core_regs (785.6 ps estimated)
  CLOCK nets split: 48; driver copies 56, drivers moved 16
  Total Placement Failures: 0
  REROUTE cells changed: 72
  REROUTE cells beside them: 4845
  REROUTE nets: 7920

Detailed routing of those 7,920 nets ended its first pass with 29,878 violations and stood at
21,442 halfway through the second after 20 minutes; the post-route repair, which routes 17,896 nets
again, ended its first pass with 15,421. The run was stopped there, since the repair still had to
follow on its database within the session, and the stage was left off by default
(``TOP_CLOCK_STAGE ?= 0`` in flow/Makefile). The router's report for those passes was not
written (it is written every fifth pass), so the kind of violation was not read. A likely cause,
not checked: each copy and moved driver is a BUFx24 set down where kept wires of other nets cross
its pins. The split belongs before routing, at the clock tree stage, where the next build can
take it (the same rule on 4_cts.odb, or a smaller cluster diameter for the tree builder), which
costs the top's global and detailed route again (about three hours at twelve threads).
