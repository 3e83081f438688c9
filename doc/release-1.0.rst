=====================
Esens-FBD release 1.0
=====================

Release 1.0 delivers Esens-FBD, the compressed-framebuffer tile decompressor, in both of its
revisions: ``base``, which decodes sub-block mode 11 as raw, and ``eco``, which decodes it as plane
fit with midpoint-rounded lossy residuals. The release is the commit that adds this note. The
partitions and the revision's slice are signed off. The top is not: it goes out with the open
items listed below, which also stand in ``signoff/pending`` and in the README.

What is delivered
=================

- The repository: RTL and testbench, constraints by mode, the flow scripts from synthesis to the
  post-route repair and SLVT steps, the ECO stage and its patch in ``eco/``, the sign-off
  configurations in ``signoff/``, and the documents in ``doc/``.
- The hand-off views of every level for both revisions, built by ``make handoff`` into
  ``build/handoff/base`` and ``build/handoff/eco``: GDS, abstract LEF, Liberty at SS, TT and FF,
  netlist, SPEF at each corner and the SDC of each mode. The views themselves are not committed;
  their manifests are (``runs/handoff-manifest-base.csv`` and ``runs/handoff-manifest-eco.csv``,
  33 files each, with size, checksum, flow variant, source database and commit). ``make
  handoff-check`` passes for both revisions. doc/handoff.rst describes the views.

Sign-off
========

Every configuration was judged by a full ``signoff run`` and by ``signoff run --release``
(``make release``, output in ``build/signoff/release/``), on the databases that the README's
figures come from.

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - configuration
     - database
     - full run
     - release run
   * - ``fbd_slice``
     - repair variant, commit 1bf3e12
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``fbd_header``
     - repair variant, commit 1bf3e12
     - SIGNOFF PASS (also inside the revision's copy)
     - SIGNOFF PASS
   * - ``fbd_top``
     - timing variant, commit d9b7776
     - SIGNOFF OPEN: 26 passed; open: ir, slack, clocks, electrical
     - SIGNOFF FAIL: 26 passed; failed: ir, slack, clocks, electrical (run again alone at commit ae68b2a, after an earlier start was stopped by the kernel's out-of-memory handler with three top-level runs on the machine)
   * - ``fbd_slice_eco``
     - the ECO stage's slice, commit 1adc865
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``fbd_top_eco``
     - the top's timing variant with the revision's slice views
     - 26 checks passed and the same four open; record failed on the table before it was rewritten, and the revision's release run passes it
     - SIGNOFF FAIL: 26 passed; failed: ir, slack, clocks, electrical

The top's release run, run again on its own, fails on the same four items as the revision's top
release run and as its own full run lists open; nothing else fails.

Targets
=======

Figures at SS with 5% OCV and 30 ps setup uncertainty, hold at each corner, with extracted
parasitics. SRAM paths rest on the typical-only SRAM Liberty with a 10% derate, so they are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 22 30 20

   * - target
     - specification
     - measured
     - run
   * - core clock, slice and header unit
     - 943.4 ps
     - setup +11.7 and +6.1 ps, hold +3.5 and +6.1 ps
     - partitions, 1bf3e12
   * - core clock, revision's slice
     - 943.4 ps
     - setup +8.8 ps, hold +4.7 ps
     - ECO stage, 1adc865
   * - core and fabric clocks, top
     - 943.4 and 1071.8 ps
     - setup +25.4 ps; hold -37.5 ps at FF (open)
     - top, d9b7776
   * - flat timing
     - as above
     - setup +25.2 ps; hold -41.1 ps at FF (open)
     - ``make flat-timing``, d9b7776
   * - flat skew between partitions
     - 30 ps
     - 28.6 ps at SS, 23.0 ps at FF
     - ``make clock-report``, d9b7776
   * - port register spread at the top
     - 47.2 ps at SS
     - 53.7 ps (open)
     - top, d9b7776
   * - clock slew at TT
     - 60 ps
     - partitions pass; top 96.2 ps on 46 pins (open)
     - sign-off
   * - slew
     - 320 ps
     - partitions pass; top 395.8 ps on 154 pins (open)
     - sign-off
   * - static IR drop
     - 2% top, 1% partitions
     - partitions pass; top 2.58% and 2.78% (open)
     - sign-off
   * - SRAM clock leads
     - 40 to 60 ps
     - slice 47.4 to 48.4; header unit 38.2 to 40.9 (open); top 45.2 to 60.3 (open)
     - ``make clock-report``
   * - utilization
     - slice 46%, header unit 52%
     - 47.0% (open), 51.6%
     - partitions, 1bf3e12
   * - outline
     - slice, header unit, top bands
     - 15,456, 15,272 and 118,320 um2
     - sign-off goals
   * - throughput
     - 8 pixels a cycle at 27 bits a pixel
     - 8000 pixels a kilocycle, 128-cycle superblocks, also at exactly 27 bits a pixel
     - bench
   * - ECO disturbance
     - under 2% of the slice's instances
     - 491 cells added, 0 moved (1.28%)
     - ECO stage, 1adc865
   * - DRC, LVS
     - no class beyond a stock block's
     - every level of both revisions passes
     - sign-off
   * - scan
     - every chain shifts
     - 26 chains of the top, every chain of both partitions and of the revision's slice
     - ``make scan``, ``make eco-scan``
   * - SLVT share
     - at most 28%
     - slice 1.8%, header unit 9.9%, top 2.6%, revision's slice 3.0%
     - ``make targets``
   * - ``make signoff`` from a clean checkout
     - under five hours
     - not run; about nine hours from the stage times (open)
     - runs/top-build-frozen-outline.rst

Closed and open
===============

Closed since the first full pass: partition setup, the top's setup, the flat skew between the
partitions, the top's clock tree arcs in the hand-off views, the flat run's port budgets, the
revision's setup and hold, its frozen and levels checks, and the throughput margin at exactly 27
bits a pixel.

Open, each with its figure and cause in ``signoff/pending``: the top's hold at the partition pins
and the slew of its hold buffers, one late port register and clock slew at the top's sparse
leaves, static IR drop beside the register files, flat hold against the nominal partition views,
slice utilization, two header SRAM clock leads, incremental routing in the ECO, the Gray check
outside the judged bench (a limit of the sign-off command), and the clean-checkout time of ``make
signoff``.

Rebuilding
==========

Everything is built from the committed files and the installed tools. ``make signoff`` builds
every level through the flow (the partitions side by side, then the top on their views), runs the
full sign-off of each, the scan, four-state and Gray simulations, flat timing, the targets and the
clock report, then the revision: its patched copy, synthesis, the ECO stage on the routed slice,
its sign-off, the header unit's sign-off inside the copy and the frozen top with the revision's
slices. ``make handoff`` and ``make handoff HANDOFF_REVISION=eco`` then write the views, and ``make release`` the release runs. A clean
``make signoff`` was not timed for this release.

After release 1.0
=================

The top was built again after this release, from its clock tree (runs/top-tree-common-point.rst,
commit 31f00f0): its tree now hangs on the partitions' feed at their common point, so that timing
between the top's registers and the partitions credits the shared clock path's derates back. Its
full sign-off passes the top's hold, setup and clock checks, which this release lists open, and
leaves slew on 10 pins and static IR drop on VDD (2.50%) open; the bump array gained its VSS row
along the north edge. The tables above stay as the release's record: the rebuilt top has not had a
release run, and the hand-off manifests in runs/ are now those of the rebuilt top.

It was built once more from its power grid (runs/top-rebuild-grid.rst, commit 3647c84), with a
denser grid around the register files. Its full sign-off passes static IR drop as well, and leaves
only slew on 7 pins open; flat timing misses setup by 68.0 ps on the message repeater's long nets
into slices 0 and 1. That top has not had a release run either, and the hand-off manifests in
runs/ are now its own.
