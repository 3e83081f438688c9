===================================
Top rebuilt on the register-file grid
===================================

The top was built again from its floorplan's power grid on the partitions of commit 1bf3e12, with
the changes that the top of commit 31f00f0 (runs/top-tree-common-point.rst) left open:

- the register-file column's grid of runs/top-power-grid.rst (section Register-file column): band
  M5 straps 2.7 um apart a rail, the register files' grid halo halved along their north and south
  edges, and M6 straps across each register file;
- design repair at global route 20% under the slew limit (``top_pre_grt.tcl``);
- the register files' clocks tuned after the clock leaf split, with the pin buffer picked from a
  list to bring each lead nearest the middle of 48 to 56 ps (``cts_sram_clock.tcl``);
- the routed SLVT step's partition margins: a path that starts or ends at a partition counts as
  missing below 25 ps of setup and keeps 20 ps of hold, both for hold-buffer swaps and for slew
  drivers, since a partition's timing view leaves out the OCV of its inner paths (below).

Every stage ran at fourteen threads (commits b3e8450 to the one that adds this record).

Stages
======

The first tree stage lost the partition trunk setting, which an edit of the top's configuration
had dropped: the tree builder then balanced the partitions' clock pins as macros, with 113 delay
buffers and registers at 908 to 990 ps, and the run was stopped at global route and the setting
put back (commit bf7a7ab). The first global route on the new grid ended with one overflow on M7 over
bank 2 (441.2, 126.5 um), where the register file's own M7 strap leaves two tracks in the cell at
the platform's 25% reduction, and the band's denser M5 had moved vertical demand to M7 (1.2% used).
M7 now keeps a 10% reduction at global route.

.. list-table:: Stages of the build
   :header-rows: 1

   * - stage
     - time
     - result
   * - tree (placement of the new grid kept)
     - 16 min
     - partition clock pins at 594 to 600 ps, their registers at 813 to 823 ps; register-file
       leads 49.7 to 54.6 ps; hold met at the 25 ps margin
   * - global route
     - 34 min
     - no overflow; 135 slew violations before design repair, none after; setup -39.3 ps and hold
       +23.4 ps after the hold repair
   * - detailed route
     - 1 h 42 min
     - 0 violations after the sixth pass (19,195 after the first); 416,082 vias
   * - routed SLVT step
     - 4 min
     - setup -80.7 to +5.4 ps, hold +6.2 ps kept; 355 hold buffers and 214, 20 and 2 cells swapped;
       86 slew violations to 7

Global route's repair went as follows (``top_post_grt.tcl``)::

  POST GRT before: setup -21.2 ps, hold -8.6 ps, 135 slew violations
  POST GRT after design repair: setup -21.2 ps, hold -8.6 ps, 0 slew violations
  POST GRT after hold repair: setup -39.3 ps, hold 23.4 ps, 0 slew violations

The routed step's first run left -1.7 ps on ``u_header/pay_valid[3]`` into a payload queue's clock
gate, behind five RVT repeaters with 383 ps of hold slack that no round had swapped. Every cell
under a generate block (``g_pay_queue[3]`` here) had been looked up in the database by its plain
name, missed, and taken for a clock instance, so it never took its twin. The top's step now tries
the escaped name too and swaps ten more cells in its first round; the partitions' and the ECO's
steps keep the plain lookup so that their signed-off databases are made again as they were.

Partition views and flat timing
===============================

On the top of commit 31f00f0 the top's own timing gave ``pix0_ready`` into slice 0's link registers
+11.0 ps of setup, and the flat run -9.5 ps. The slice's view sets the pin's setup at -50.7 ps; the
flat path gives -28.2 ps (160.6 ps of inner data path and 27.6 ps of setup against 216.4 ps of inner
clock). The 22.5 ps between them is close to the 5% OCV of the slice's own constraints on those
inner paths (about 19 ps), so the views appear to be written without it. Hold on the same pin reads
about 9 ps better in the view than flat. Rather than derate the views, the routed step holds
partition paths to the margins above; on the top of commit 31f00f0 that path then read +33.6 ps of
setup and +27.6 ps of hold at the top.

Command inputs
==============

The command inputs' budgets count from a reference register nearest the mean clock arrival, in the
destination list, while the command decoder's registers hang on another branch, and the analysis
gives no reconvergence credit between the two clock paths. Hold at FF then needs chains of a dozen
hold buffers on ``cmd_data``, which setup at SS pays for: the routed database read -80.7 ps on
those paths before the routed step, and 355 hold-buffer swaps took it to +5.4 ps with hold kept at
+6.2 ps. A tree that puts those registers on the reference's branch would free that margin; it
was not tried.

Sign-off
========

Full runs on the timing variant's database, the base top in this tree and the revision's top in its
copy (each about 46 min beside the other)::

  SIGNOFF OPEN fbd_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults
  figures: ... setup_slack_ns=0.014889 hold_slack_ns=0.006227 ...

.. list-table:: Top before and after
   :header-rows: 1

   * - item
     - commit 31f00f0
     - commit 3647c84
   * - setup, hold (sign-off, every corner)
     - +6.8 ps, +2.3 ps
     - +14.9 ps, +6.2 ps
   * - static drop VDD, VSS (sign-off)
     - 2.50% (miss), 1.72%
     - 1.72%, 1.59%
   * - slew over 320 ps at SS (sign-off)
     - 10 pins, 343.3 ps
     - 7 pins, 358.1 ps
   * - port skew at SS, clk_core (sign-off)
     - within 47.2 ps
     - within 47.2 ps (48.6 ps before the reset leaf's RVT clock driver)
   * - register-file clock leads at SS (``make clock-report``)
     - 53.6 to 65.3 ps
     - 41.5 to 59.7 ps
   * - flat skew between partitions, SS and FF
     - 23.2 ps, 19.1 ps
     - 17.9 ps, 13.8 ps
   * - partition skew, SS and FF (``make targets``)
     - 24.6 ps, 20.1 ps
     - 14.2 ps, 9.2 ps
   * - SLVT share
     - 3.1%
     - 3.6%
   * - flat setup at SS, flat hold at FF (``make flat-timing``)
     - -9.5 ps (121 endpoints), -5.1 ps (4)
     - -68.0 ps (66), -1.2 ps (1)
   * - detailed routing
     - 1 h 13 min, 0 violations
     - 1 h 42 min, 0 violations

``make scan`` shifts all 26 of the top's chains clean on the new database, and ``make targets``
passes at the top. The revision's top gives the same sign-off verdict.

Flat timing got worse on one class. All 66 failing endpoints are the message repeater's west
outputs into the message queues of slices 0 and 1: the last top buffer (``place10137``, BUFx5 SLVT)
drives about 72 fF over some 300 um, and slice 0's input buffer arrives 466 ps after it. The top,
timing the slice by its view, meets the same path. Beyond the view's missing OCV, the view takes
the pin's slew only as far as it was characterized, so a long top net into a partition pin costs
more flat than the top sees. The top's design repair needs a slew limit at the partitions' input
pins well under the general 320 ps, so that such nets get repeaters near the pins; that needs
the top's global route and routing again and was not done.

Not checked
===========

- The slew limit at the partitions' pins that flat timing asks for was not tried.
- The register-file leads were tuned at the tree stage only; the routed leads come from
  ``make clock-report``.
- The top's placement was not judged against the previous one on its own; the new grid was taken
  from the IR trials.
