==========================================
Top tree on the partitions' common point
==========================================

The top of commit d9b7776 (runs/top-build-frozen-outline.rst) missed hold at FF by 37.5 ps on the
return bus into slice 2, and its post-route repair paid for hold at the partitions' pins with
buffers on long wires. This record finds the cause in the clock plan, changes the tree stage and
the global route, and builds the top again from its placement.

Cause
=====

Read in OpenSTA on the top of record with the sign-off run's own netlist, parasitics, libraries and
constraints (``report_checks -format full_clock_expanded`` at SS and at FF), on the worst hold path,
``u_return_bus/east_data[90]`` to ``u_slice2/ret_data[90]``::

                                          SS        FF
  launch clock at the register (early)    666.3     436.4 ps
  capture clock at slice 2's pin (late)   614.9     434.0 ps
  view's hold arc at ret_data[90]         211.7     152.9 ps
  data arrival at the pin                 916.1     557.5 ps
  clock reconvergence pessimism credit      0.0       0.0 ps
  hold slack                              +81.4     -37.5 ps

The top's own tree and the partitions' trunk parted at the clock port: the tree ran from the port
through six delay buffers and five repeaters to its root, and the trunk through its feed to the
common point above the middle of the strip. With 5% early derate on the launch clock and 5% late
on the capture clock over their whole length and no common path to credit back, hold between a top
register and a partition lost about a tenth of both clock paths (about 45 ps at FF). The same held
for setup between them at SS. The top's hold repair met that pessimism with buffers on the return
bus's long wires, which then cost setup at SS and left slew over the limit at their inputs.

Changes
=======

- Tree stage (flow/scripts/cts_partition_clock.tcl): the top's tree hangs on the feed's end at the
  common point, and the repeaters that the clock net repair had put between the port and the
  tree's root go. Every path between a top register and a partition then shares the feed (343 ps
  at SS, 237 ps at FF on the top of record), whose derate timing credits back. Balance delay goes
  at the tree's root or behind the common point, as before.
- Tree stage (flow/scripts/post_cts.tcl, flow/scripts/clock_leaves_lib.tcl): the clock leaf split
  and the port register hook of runs/top-clock-leaves.rst move from the routed database to the tree
  stage, where no routing has to be done again.
- Hold margin of the top's repair 25 ps (10 before): the routed top had come out up to 31 ps worse
  at FF than the global route's estimate.
- Global route (flow/scripts/top_post_grt.tcl): design repair runs again after the global route's
  hold repair, hold again where that took delay away, and the guides are written anew.
- Last stage (flow/scripts/routed_slvt.tcl, flow/scripts/slvt_critical.tcl): hold buffers and
  cells within 10 ps of a hold miss keep their flavour, and the drivers of nets over the slew limit
  take their SLVT twins too. The top's last stage starts from the route (``TOP_REPAIR = 0`` in
  flow/Makefile): the post-route repair that routes every net again is no longer in the top's build.

The build
=========

The top's placement of commit b24d634's floorplan was kept (the change starts at the tree), and the
top was built again from the tree in a folder of its own (eight threads for the tree, twelve for
the global route, fourteen for detailed routing).

Tree stage (15 min 25 s)::

  top clock tree: root wire11313 on the common point's net partition_feed_net11381, 4 repeaters from the port removed
  top registers at 812.8 ps against partition registers at 811.1 ps, 0 delay buffers at the tree's root, 0 behind the common point
  CLOCK hook u_reset_control/u_core_sync/stage[2] from clknet_4_10__leaf_clk_core_regs (879.2 ps at the slow corner) to clknet_3_5_0_clk_core_regs (847.6 ps estimated)
  CLOCK nets split: 48; driver copies 56, drivers moved 16
  repair_timing -hold_margin 25: 6,299 hold buffers, hold met at the margin (9,693 at a 10 ps margin on the previous build)

The tree's root came 95 um west of the common point, at the repeater that fed both its root buffer
and a second load, so the common point's net runs that far back; no delay was needed on either side.

Global route (11 min 56 s): no overflow after 26 extra iterations (18.8% of the resources,
684,388 um). The flow's repair left setup at +0.2 ps and 21 hold buffers; the new step after it::

  POST GRT before: setup -4.2 ps, hold 3.2 ps, 89 slew violations
  POST GRT after design repair: setup -4.2 ps, hold 3.2 ps, 48 slew violations
  POST GRT after hold repair: setup -5.6 ps, hold 6.5 ps, 48 slew violations

Detailed routing ended with no violation after 1 h 13 min at fourteen threads (14,327, 1,579,
1,144, 20, 0 violations; the previous build: 2 h 19 min at twelve threads over seven passes). The
routed database went straight to the SLVT step, with no post-route repair.

First SLVT step (hold guard, slew drivers)::

  ROUTED SLVT before: setup -21.5 ps, hold 8.6 ps
  SLVT swap: 137 cells on paths within 25.0 ps; 788 cells kept for hold
  ROUTED SLVT round 1: setup -14.0 ps, hold 8.6 ps   (rounds 2 to 4 gained nothing)
  SLVT slew: 254 pins over the limit, 212 drivers swapped, 0 kept for hold
  ROUTED SLVT slew: setup -14.0 ps, hold 2.3 ps, 10 slew violations left

Sign-off's timing, clock and electrical checks on it (a full run stopped after those, since the
step was to change)::

  OPEN  slack        setup/func/SS -13.8 ps, cmd_data[52] to u_command_decoder/command[52]; 25 endpoints; hold met at every corner
  OPEN  clocks       port_skew/func/SS/clk_core 48.4 ps (at most 47.2), u_reset_control/u_core_sync/stage[2]; clock slew met
  OPEN  electrical   slew/SS: 10 pins over, up to 343.3 ps at u_message_repeater/_1152_/A

Hold, which had missed by 37.5 ps at FF, and clock slew, 96.2 ps at TT on 46 pins, both pass. The
setup miss lies on the command inputs: their registers are clocked 92 ps before the register that
their port budget counts from, so hold at those inputs takes chains of twelve hold buffers, and the
higher hold margin added the last few that setup could not pay for. The step now lets such paths
swap a few hold buffers (the flow's timing: -14.0 to +5.3 ps with 59 swaps, hold kept), and swaps
the clock driver of the hooked register for the port skew.

The top of record
=================

The step with both additions (commit 31f00f0)::

  ROUTED SLVT hold buffers on setup misses: 59 swapped
  ROUTED SLVT hold buffers 1: setup 5.3 ps, hold 8.6 ps
  SLVT slew: 254 pins over the limit, 212 drivers swapped, 0 kept for hold
  ROUTED SLVT slew: setup 5.3 ps, hold 2.3 ps, 10 slew violations left
  ROUTED SLVT clock driver clkbuf_3_5_0_clk_core_regs of u_reset_control/u_core_sync/stage[2] takes BUFx24_ASAP7_75t_SL

Full sign-off (``signoff run signoff/fbd_top.toml``), and the revision's top on the same database
with the revision's slice views (``make eco-top``, ``make eco-top-signoff``)::

  fbd_top      SIGNOFF OPEN: 28 passed; open: ir, electrical
  fbd_top_eco  SIGNOFF OPEN: 28 passed; open: ir, electrical
  PASS  slack        setup +6.8 ps at SS, hold +2.3 ps (+2.2 ps in the revision), every mode and corner
  PASS  clocks       port skew and clock slew within their limits
  OPEN  electrical   slew/SS: 10 pins over; worst u_message_repeater/_1152_/A 343.3 ps (at most 320)
  OPEN  ir           drop/VDD 2.50% (at most 2), 17.5 mV at u_return_buffer/g_bank[1].u_bank/place10420
                     drop/VSS 1.72%, with the bump array's VSS row at 128 um (2.86% without it)
  PASS  drc, lvs, routing, equiv, gatesim, bench, crossings, power and the rest
  figures: setup_slack_ns=0.006843 hold_slack_ns=0.00232 cell_area_um2=4872.6 wire_length_um=6.232e+05

The first full runs of both configurations failed record too, on the table that still held the
previous top's figures; ``make record`` wrote runs/signoff.csv from them, and the top's full run
and the revision's top's, made again on the same databases, give the verdicts above. The remaining slew is on seven nets
of about 90 to 200 um: five driven by BUFx2 and INVx2 cells that are already SLVT, two by a flop's
QN (flops stay LVT). The IR check with the extra bump row was first run on its own (``--only ir``)
on a copy of the configuration, then the row went into both top configurations, whose bump lists
also differed by one column (the revision's lacked x 850 um); they are now the same.

Scan shift passes through all 26 chains; ``make -f flow/Makefile fbd_top-targets`` meets every
target (SLVT share 3.1%, partition skew 24.6 ps at SS and 20.1 ps at FF). ``make clock-report``:
flat skew between partitions 23.2 ps at SS and 19.1 ps at FF; the top's register-file leads 53.6 to
65.3 ps at SS, two over the plan's 60 (bank 1's read clock 64.9 ps, bank 3's write clock 65.3 ps).
``make flat-timing``: setup -9.5 ps at SS on 121 endpoints (``pix0_ready`` into slice 0's link
registers, padded for hold at the top while the flat run sees their clock 77 ps before the port
budget's reference), hold -5.1 ps at FF on 4 (against -41.1 ps on 258 before), shift setup
+513.3 ps.

Slew margin at global route
===========================

The global route's design repair had ended with 48 slew violations on its own estimate and had
not changed a cell for them. Run again on that database with ``repair_design -slew_margin 20``
(a probe outside the build), it mended all 48, resizing 204 cells and adding 215 buffers. A side
build from the same tree with ``SLEW_MARGIN=20`` (a side folder, four threads, 31 min)::

  POST GRT before: setup -4.2 ps, hold 3.2 ps, 38 slew violations
  POST GRT after design repair: setup -4.2 ps, hold 3.2 ps, 0 slew violations
  POST GRT after hold repair: setup -5.6 ps, hold 6.4 ps, 0 slew violations

Timing at global route is unchanged, so the margin is the change for the top's next build. Its
detailed routing was started at ten threads beside the sign-off runs and stopped late in its first
pass (9,744 violations at 90%), since it could not end and be judged before the end of the session;
whether the routed slews stay under the limit is for that build to show.
