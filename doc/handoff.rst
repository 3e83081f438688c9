=========================
Esens-FBD hand-off views
=========================

Esens-FBD is handed to chip integration as three hardened levels: the decode slice ``fbd_slice``
(four instances), the header unit ``fbd_header`` and the top ``fbd_top``, which holds the five
partitions. Each level comes with the views below, for each revision of the design. The chip team
places ``fbd_top`` as one hard block, and the partition views let it look inside, for example for
flat timing or a scan diagnosis.

The views are built by ``make handoff`` from each level's final database into
``build/handoff/REVISION/LEVEL/``, which is never committed. What was built is recorded in the
revision's manifest, ``runs/handoff-manifest-REVISION.csv``, which is.


Views
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content and how it is made
   * - ``LEVEL.gds``
     - the layout. A partition's is the flow's ``6_final.gds``. The top's flow merged the partitions' GDS of its own run into its layout, so the top is streamed again (ORFS ``do-gds``) from the DEF of its database with the partitions' GDS of the same revision.
   * - ``LEVEL.lef``
     - abstract, ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - ``LEVEL.v``
     - netlist, ``write_verilog`` of the final database without supply connections and without taps, fillers and decaps
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model at each corner, ``write_timing_model`` in an OpenROAD session of its own with only that corner's libraries loaded and that corner's SPEF read
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics, ``extract_parasitics`` with the platform's ``rcx_patterns.rules``
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, ``constraints/LEVEL_func.sdc`` and ``constraints/LEVEL_shift.sdc`` read on the final database and written back with ``write_sdc``

- The netlist has no supply pins. The block has one supply pair, and the chip's LVS takes the block
  as its GDS and abstract, whose VDD and VSS pins carry the connection. STA, equivalence checking
  and gate-level simulation read the netlist, and the SRAM Liberty views have no supply pins, so a
  netlist with them would not read cleanly there. It equals the flow's own ``6_final.v`` byte for
  byte.
- ASAP7 has one set of extraction rules, so the three SPEF files are one extraction, each under its
  corner's name. They differ from the flow's ``6_final.spef`` only in the header date.
- Every timing session must have one corner loaded, because with several loaded the fast view gets
  the slow corner's clock-to-output. The model is written from the level's flow constraints
  (``constraints/LEVEL.sdc``, both modes at the functional period with ``scan_en`` free) without
  ``set_driving_cell``, which ``write_timing_model`` would count into every arc from a port before
  the integrating level counts its own drivers.
- The timing models are nominal. ``write_timing_model`` leaves out the SDC's derates: the SS view
  gives 347.1 ps from ``clk`` to ``hdr_credit`` of the slice at 1.44 fF, against 347.6 ps
  underated and 365.0 ps with the 5% derate on the same database. The integrating level applies
  its own on-chip variation to the view's arcs, as to any cell.
- Three things in the written Liberty are corrected in the same session. The cell's area becomes
  the outline's (as in the LEF), with the semicolon that the tool leaves out, and VDD and VSS become
  ``pg_pin`` groups at the corner's voltage, where the tool writes them as plain inputs. Every
  timed input pin (not a clock, a supply or an unread input) gets ``max_transition : 320``, the
  kit's ``default_max_transition``: the tool writes the pins' setup and hold constraints as scalars
  taken at ideal slew and no limit, so an integrating level neither repaired nor checked the slew
  there (runs/top-closure.rst).
- The mode SDC names every port budget's reference register explicitly (``-reference_pin``), so it
  reads without our helper that picks the register nearest the mean clock arrival. The session has
  all three corners loaded, so that register is chosen once for all of them. Times are in ps and
  capacitances in fF, as in the ASAP7 Liberty.
- The SRAMs and register files are the kit's ``fakeram7`` and ``fakeregfile`` macros, which have an
  abstract and a Liberty view but no layout. Their cells are empty in every GDS, and the chip team
  puts in the real macros' layout.


Building
========

``flow/handoff.mk`` holds the targets. Each step is an ORFS ``run`` of the level's configuration,
with its logs under ``build/handoff/logs/REVISION/LEVEL/``.

======================  ==========================================================================
target                  what it does
======================  ==========================================================================
``handoff``             every level's views and the revision's manifest
``handoff-LEVEL``       one level's views (the top needs its partitions' views of the revision)
``handoff-manifest``    ``runs/handoff-manifest-REVISION.csv`` from the views and their run records
``handoff-check``       the abstracts read back on the technology LEF with the timing views'
                        ports, the timing arcs ordered FF < TT < SS, and the manifest against the
                        files
======================  ==========================================================================

=============================  =========================  ==========================================
variable                       default                    use
=============================  =========================  ==========================================
``HANDOFF_REVISION``           ``base``                   output folder and manifest name
``HANDOFF_VARIANT``            (unset)                    flow variant of every level
``HANDOFF_VARIANT_LEVEL``      ``repair``, the top's      flow variant of one level
                               ``timing``
``HANDOFF_SOURCE_LEVEL``       ``build/flow/LEVEL/        final database of one level (with
                               results/asap7/LEVEL/       ``HANDOFF_REVISION=eco``, the ECO
                               VARIANT/6_final.odb``      stage's slice and top)
``HANDOFF_GDS_LEVEL``          beside the database        a partition's GDS
``HANDOFF_THREADS``            4                          threads of each OpenROAD session
``HANDOFF_DIR``                ``build/handoff``          output and log folder
=============================  =========================  ==========================================

The sessions of one level are independent once its layout session has run, so ``make -j3 handoff
HANDOFF_THREADS=1`` keeps to three threads. The ECO revision is built from the ECO stage's slice
and the frozen top's database in the revision's copy of the tree, which ``HANDOFF_REVISION=eco``
names by default (flow/handoff.mk)::

    make handoff HANDOFF_REVISION=eco
    make handoff-check HANDOFF_REVISION=eco

Every target of a revision must read the same databases, since a view whose source differs is made
again: before the eco sources were the default, a check run without them made the revision's
views again from the base's databases.

A view is remade when its database, its script or its constraints change, and when another
database is named for its level. Each session's make target is its run record, written after the
session ends, so a session that stops midway is run again.


Manifest
========

The manifest is generated by ``flow/scripts/handoff_manifest.py``, which its first line names. It
lists every file of the revision's folder with its size, its SHA-256, the make target and flow
variant that made it, the source database, and the git commit of the tree that ran it (with
``-dirty`` if the tree had changes). A file without a run record, or a record without its file,
stops it.


Corners and SRAM timing
=======================

======  ========  ===========  ==================================================
corner  supply    temperature  libraries
======  ========  ===========  ==================================================
SS      0.63 V    100 C        ``WC_NLDM_LIB_FILES`` (LVT, RVT and SLVT)
TT      0.70 V    25 C         ``TC_NLDM_LIB_FILES``
FF      0.77 V    0 C          ``BC_NLDM_LIB_FILES``
======  ========  ===========  ==================================================

Setup is signed off at SS and hold at every corner, with 5% on-chip variation on cells and nets.
The SRAM and register file Liberty views exist at the typical corner only, so the same view stands
in at every corner, and the mode SDC derates its cells by 10% (0.90 early, 1.10 late). Every
figure on an SRAM path is therefore an estimate. The timing models carry neither derate. Every
output comes from a register, so no port arc contains an SRAM's delay, and the SRAM derate acts
only inside the block, where our sign-off applies it.


Clocks
======

==============  ===========  ===========  ===========================================
clock           period       shift mode   pins
==============  ===========  ===========  ===========================================
``clk_core``    943.4 ps     10 ns        ``clk_core`` (top), ``clk`` (partitions)
``clk_fabric``  1071.8 ps    10 ns        ``clk_fabric`` (top only)
==============  ===========  ===========  ===========================================

The clocks are asynchronous. Every path between them ends in a synchronizer and is bounded by
``set_max_delay 943.4 -ignore_clock_latency`` without a hold check. The block has no generated
clock. Uncertainty is 30 ps for setup and 8 ps for hold in every mode.

The insertion delays measured on the databases are under Figures. At the top, ``clk_core``
reaches the partitions' clock pins along a trunk of its own, and each partition's own tree
adds its insertion delay behind its pin. The SRAMs are clocked ahead of the flops on purpose.


Port budgets
============

Every budget counts from the mean clock arrival at the level's registers, and the mode SDC gives
it against the register nearest that mean. Inputs are driven by ``BUFx2_ASAP7_75t_L`` and outputs
see 3 fF, in both modes.

Top, as the specification gives them and ``signoff/fbd_top.toml`` checks them:

============================================  ==========  ================  ==============
ports                                         clock       input (ps)        output (ps)
============================================  ==========  ================  ==============
``axi_*``                                     clk_fabric  0 to 430          0 to 430
``cmd_valid``, ``cmd_data``, ``cmd_ready``    clk_core    0 to 425          0 to 425
``pixk_*``                                    clk_core    0 to 380          0 to 380
``scan_in[23:0]``, ``scan_out[23:0]``         clk_core    0 to 30%          0 to 30%
``scan_in[25:24]``, ``scan_out[25:24]``       clk_fabric  0 to 30%          0 to 30%
``scan_en``                                   clk_core    0                 none
``rst_core_n``, ``rst_fabric_n``              none        at most 943.4     none
============================================  ==========  ================  ==============

- The functional budgets hold in shift mode too, where they are only the tester's timing.
- Outside shift mode the scan ports have no setup check, because nothing drives or samples them
  then. Their hold checks stay.
- The resets are asynchronous and released through synchronizers, so they have no clock and no
  hold requirement. Their route is bounded by ``set_max_delay 943.4 -ignore_clock_latency``.

Partitions (``constraints/fbd_slice.sdc``, ``constraints/fbd_header.sdc``,
``signoff/fbd_slice.toml`` and ``signoff/fbd_header.toml``), where the top owns 70% of the period:

=============================  =========================  ===================================
ports                          input (ps)                 output (ps)
=============================  =========================  ===================================
functional ports               94.3 to 660.4 (7000)       0 to 660.4 (7000)
``rst_n``, ``scan_in``         0 to 660.4 (7000)          ``scan_out`` 0 to 660.4 (7000)
``scan_en``                    0                          none
=============================  =========================  ===================================

The latest arrival in shift mode, 70% of 10 ns, is in parentheses. Functional inputs arrive no
earlier than 10% of the functional period in both modes. The top provides this by a register and
its wiring, or for ``pix_ready``, which comes from the block's port through the reset gate, by hold
padding that the top's sign-off checks.


Power
=====

The block has one supply pair, VDD and VSS, and its only supply pins are on the grid. The static
IR drop limit of 3% a rail is shared out, 2% for the top and 1% inside each partition.

- Partitions have M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch. Their supply pins are
  the M6 straps (0.288 um wide), which run east to west (``flow/scripts/partition_pdn.tcl``).
- The top has the same rails in the band, with the band's M5 straps of the two rails half a pitch
  apart, M6 straps as in the partitions, M7 straps at 5.4 um over the whole strip that join the
  partitions' M6 pins, and an M8 and M9 mesh of 1.6 um straps. M8 alternates the rails every
  2.857 um and M9 repeats a strap pair every 5 um, so that every bump lands on a crossing of its own
  rail's M8 and M9. Each return-buffer register file has a grid of its own, six M5 and three M7
  strap pairs over it with vias to its M4 pin rows (``flow/scripts/top_pdn.tcl``). The top's
  abstract gives the whole grid as its supply pins.
- The bumps sit on the M9 straps, which run north to south, 66 a rail on a 40 um pitch along the
  870 um strip (``signoff/fbd_top.toml``, ``[power]``):

====  ==================================  ==================
rail  x of the M9 strap (um)              y of the bumps (um)
====  ==================================  ==================
VDD   12.832 + 40 k, k = 0 to 21          28, 68, 108
VSS   10.432 + 40 k, k = 0 to 21          8, 48, 88
====  ==================================  ==================

For the drop analysis each SRAM draws a fixed power: 5 mW per 64x256, 2 mW per 128x64 and per
64x64, and 1 mW per 64x28.


Scan
====

The design has full scan with 26 chains by clock and level, on ``scan_en``, ``scan_in[25:0]`` and
``scan_out[25:0]`` at the top. Each partition has its own four chains on ``scan_in[3:0]`` and
``scan_out[3:0]``, which the top passes straight to its ports. The chains were stitched by location
(``flow/scripts/scan_stitch.tcl`` and ``flow/scripts/stitch_placed.tcl``) and are flushed by
``make scan`` (``tests/scan/scan_shift.sh``). The scan flops (``SDFHx*``) have only an inverted
output, so a chain inverts when it holds an odd number of flops.

========  ==============  ================  ======================  =========
chains    clock           logic             flops                   inverting
========  ==============  ================  ======================  =========
0 to 3    ``clk_core``    ``u_slice0``      999, 1000, 999, 1000    0, 2
4 to 7    ``clk_core``    ``u_slice1``      as slice 0              4, 6
8 to 11   ``clk_core``    ``u_header``      1187 each               all
12 to 15  ``clk_core``    ``u_slice2``      as slice 0              12, 14
16 to 19  ``clk_core``    ``u_slice3``      as slice 0              16, 18
20 to 23  ``clk_core``    top own logic     1206 each               none
24, 25    ``clk_fabric``  top own logic     212, 213                25
========  ==============  ================  ======================  =========

The lengths are the stitch steps' counts (message FLW-0921 in each level's flow logs), and
``make scan`` on the routed top found every chain at that length. In shift mode ``scan_en`` is 1,
both clocks run at 100 MHz on their own ports, and both resets are held high. The reset
synchronizer flops are not in any chain, and no chain mixes clocks.


Revisions
=========

The two revisions have the same outline, pins, clock tree and budgets.

- ``base`` decodes sub-block mode 11 as raw.
- ``eco`` decodes mode 11 as plane fit with midpoint-rounded lossy residuals. A residual is
  restored as in the specification, section Mode 11 in the ECO revision: ``r << q`` limited to 12
  signed bits, with ``2^(q-1)`` added for q from 1 to 11. The raw size check applies to mode 10
  only.

Only the slice changes. Its ECO revision comes from a script on the routed slice, so the ECO slice
views replace the base ones, and the header unit's views are rebuilt unchanged from the same
database. The top's database is frozen too, but its GDS is streamed again with the ECO slice, and
its timing models and mode SDC are written again with the ECO slice's timing models. Its netlist,
abstract and SPEF are rebuilt from the same database and equal the base revision's.


Figures
=======

The figures below come from ``make handoff`` and ``make handoff-check`` (base revision) on the
final databases of the build on the mended RTL: the partitions' ``repair`` variant of commit
09922f7 and the top's ``timing`` variant of flow commit 7592734 (runs/issue-mends-build.rst). The
base revision's views took about seven minutes at three sessions of two threads. They are the
figures to refresh after each rebuild.

Insertion delay (ps), the late arrival of the rising edge at the clock pins from an ideal edge at
the clock port, without on-chip variation and with routed parasitics, as in the timing models.
It comes from the timing sessions' clock reports (``build/handoff/logs/base/LEVEL/clocks_*.rpt``).
Each cell gives the earliest, the mean and the latest pin.

======================================  ===================  ===================  ===================
pins                                    SS                   TT                   FF
======================================  ===================  ===================  ===================
slice, 4336 flops                       233.5, 256.8, 277.9  182.0, 200.2, 220.2  152.2, 167.8, 190.7
slice, 3 SRAMs                          201.8, 207.1, 211.9  160.3, 162.4, 164.7  135.6, 136.3, 137.5
header unit, 4778 flops                 228.9, 249.1, 280.7  176.7, 193.3, 216.1  146.8, 161.4, 182.2
header unit, 4 SRAMs                    198.5, 199.4, 201.4  154.1, 155.5, 157.6  128.3, 130.0, 132.2
top ``clk_core``, 4834 flops            728.8, 777.2, 897.7  580.2, 629.7, 729.5  495.2, 544.2, 633.4
top ``clk_core``, 4 register files      761.6, 765.6, 769.8  611.6, 615.5, 619.0  525.3, 528.7, 531.5
top ``clk_fabric``, 431 flops           322.2, 333.4, 359.2  253.4, 265.5, 287.5  215.7, 228.1, 248.0
top, ``u_header/clk``                   573.0                465.7                399.9
top, ``u_slice0/clk``                   555.4                467.1                416.4
top, ``u_slice1/clk``                   559.8                460.2                400.2
top, ``u_slice2/clk``                   554.5                459.4                403.3
top, ``u_slice3/clk``                   555.3                455.6                395.8
======================================  ===================  ===================  ===================

A partition's registers are reached at its pin's arrival plus its own insertion delay, so the
slices' registers stand at about 788 to 838 ps at SS, beside the top's own mean of 777 ps. The
views' clock tree path arcs give exactly that: ``write_timing_model`` took the top's maximum from
the partition pins alone, below its minimum, so each clock port's two arcs are written again from
these arrivals, the partition pins with the partition's own arcs added
(``flow/scripts/handoff_timing.tcl``).

Timing views, from ``make handoff-check`` on the same views. Clock-to-output is at the tables'
smallest load (1.44 fF), over every output. The clock tree path arcs are the rising edge's.

===========  ==================  ==================  ==================
level        SS (ps)             TT (ps)             FF (ps)
===========  ==================  ==================  ==================
slice        355.3 to 454.7      268.1 to 338.0      217.4 to 272.1
header unit  330.0 to 460.4      246.7 to 345.0      198.2 to 282.7
top          425.9 to 1875.9     330.2 to 1467.1     276.0 to 1232.0
===========  ==================  ==================  ==================

=================================  ===============  ===============  ===============
clock tree path, min and max (ps)  SS               TT               FF
=================================  ===============  ===============  ===============
slice ``clk``                      195.2, 277.9     154.9, 220.2     131.1, 190.7
header unit ``clk``                192.2, 280.7     149.1, 216.1     124.1, 182.2
top ``clk_core``                   704.0, 897.7     565.0, 729.5     482.0, 633.4
top ``clk_fabric``                 307.1, 359.2     242.5, 287.5     206.9, 248.0
=================================  ===============  ===============  ===============

Every clock-to-output and clock tree arc is ordered FF < TT < SS at every point of its table, the
maximum of each clock tree is above its minimum, and no output changes before its clock reaches
the earliest register. The longest arcs at the top are the scan outputs of the chains that cross
the strip, which are timed at 10 ns. Every abstract read back on the technology LEF alone (slice
168 x 92 um with 660 signal pins, header unit 166 x 92 um with 1284, top 870 x 136 um with 790,
each with VDD and VSS), with exactly the signal ports of its three timing views. Each manifest
lists 33 files, which all match (``HANDOFF VIEW CHECK PASS`` for both revisions).

The ECO revision's views differ from these only in the slice and in the top's timing views, which
read the ECO slice's: slice clock-to-output 355.3 to 453.6 ps at SS, top 425.9 to 1874.8 ps
(``make handoff-check HANDOFF_REVISION=eco``: HANDOFF VIEW CHECK PASS, 33 files).

The read-back of the views in OpenSTA as an integrator would do it (netlist, SS timing model, mode
SDC and SS SPEF together) was made on the views of commit a1ef52a, where it gave sign-off's own
figures to 0.1 ps; it was not repeated on these views.


Open items
==========

The views are those of the build of commit 4a2841c, on which every level of both revisions is
signed off (runs/issue-mends-build.rst). The RTL has been mended since in the slice and the top
(runs/aligner-window-rework.rst). The slice and the header unit sign off on it, and the views will
be written again once the top is laid out on it. ``signoff/pending`` lists no miss
of the design's sign-off checks. The items below lie outside them.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - item
     - figure
     - run
   * - SRAM clock leads (plan, not a sign-off item)
     - the slice's payload buffer 60.2 ps and the top's bank 3 register file write clock 63.6 ps at
       SS, against the plan's 40 to 60
     - ``make clock-report``, top of flow commit 7592734
   * - crossings inside the register files
     - not searched by sign-off; our own ``make gray-check`` holds the Gray coding of both FIFOs'
       pointers
     - ``make gray-check``
