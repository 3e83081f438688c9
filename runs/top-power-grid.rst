======================================
Top power grid over the register files
======================================

The routed top of commit 46b5971 (runs/top-routed.rst) missed static IR drop at the return
buffer's register files and had one M4 spacing violation at a band strap. This record covers the
new grid of ``flow/scripts/top_pdn.tcl`` and the drop report ``flow/scripts/top_ir_report.tcl``.
The top was not routed again: the new grid was built on the routed placement of 46b5971, and
both the drop figures and the spacing diagnosis come from that database.

Method
======

The scratch database is ``6_final.odb`` of 46b5971 with every VDD and VSS special wire removed,
``top_pdn.tcl`` sourced and ``pdngen`` run, in build/h5. The same script on the floorplan stage
(``2_3_floorplan_tapcell.odb``, as the flow's PDN step runs it) gives the same shape and via counts
on every layer, without warnings. Rebuilding with the old script gives the old grid exactly.

``top_ir_report.tcl`` feeds each net at the bumps of ``signoff/fbd_top.toml`` (a square of the M9
strap's width at each point), gives each register file the specification's 2 mW, each partition
its own sign-off run's power and the top's cells their typical Liberty power at the default
activity, and reports the drop at every register file. On the old grid with 7.5 mW per register
file it reads 5.40% and 11.35% at bank 3, against sign-off's 5.34% and 10.93%::

    IR_ODB=... IR_OUT=... openroad -no_splash -threads 2 -exit flow/scripts/top_ir_report.tcl
    IR_MACRO_MW="fakeregfile_64x64 7.5" ...     # sign-off's figure for comparison

Sign-off counts a register file at 7.5 mW: 5.5 mW of Liberty power on the workload, plus the
2.0 mW that ``macro_mw`` in the locked limits adds to it. The sign-off figures below are
``signoff run signoff/fbd_top.toml --only ir -D variant=../../../../../h5/final --out build/h5/ir``
on the scratch database.

Drop
====

Each register file is 8.36 x 28 um with 19 VSS and 18 VDD pin rows on M4. The old grid crossed
it with one M5 strap of each rail and reached M7 only through the band's M6 straps. Replacing
that alone (six M5 pairs a file) moved the worst file from 11.35% to 10.93% at 7.5 mW, so most
of the drop lay above M6. The VSS bumps sat 2.4 um off the VSS M8 straps, on VDD M8, and the
band's VSS current has no bump in the band (VSS bumps stand at y = 8, 48 and 88 um), so it reached
one through thin M8 straps and M9 straps 40 um apart. On an intermediate grid, runs with one layer at a
thousandth of its resistance showed the same: an ideal M6, M8 or M9 each removed about three
quarters of the drop at bank 2, an ideal M4 or M5 under a fifth.

.. list-table:: Worst register file (VSS), top_ir_report.tcl on the rebuilt grid
   :header-rows: 1

   * - grid
     - 2 mW
     - 7.5 mW
   * - as routed at 46b5971
     - 5.68%
     - 11.35%
   * - six M5 pairs over each register file, M4-M5 and M5-M6 vias
     - 5.54%
     - 10.93%
   * - M8 moved onto the bump rows, 13.3 um a rail
     - 3.12%
     - 7.67%
   * - two M7 pairs over each register file, M6-M7 and M7-M8 vias
     - 3.08%
     - 7.59%
   * - M9 every 10 um, then M8 every 8 um a rail
     - 1.88%
     - 4.47%
   * - M9 every 5 um, M8 every 5.7 um a rail, three M7 pairs over each register file
     - 1.29%
     - 3.06%
   * - band M7 every 5.4 um (the final grid)
     - 1.21%
     - 2.85%

The final grid:

- Register files: a macro grid of six M5 pairs (1.104 um pitch) and three M7 pairs (2.208 um) on
  each file, centred, at least the halo plus 72 nm from either edge (pdngen drops a strap nearer
  than that to the neighbouring file's halo, which the first try lost one strap a file to), with
  M4-M5, M5-M6, M6-M7 and M7-M8 vias. That is 6 straps a rail across the file, 114 V4 crossings
  of 2 cuts on VSS and 108 on VDD.
- Mesh: M7 every 5.4 um (was 10.8), M8 alternating the rails every 2.857 um (5.714 um a rail,
  was 20 um in pairs), with VSS centred on y = 8 um and VDD on 28 um so that every bump sits on a
  crossing of its own rail, and M9 pairs every 5 um (was 40 um) on the bumps' x positions. Widths
  are unchanged (M8 and M9 may not exceed 2 um).
- Band M5 straps of the two rails half a pitch apart (below).

.. list-table:: Drop at each register file
   :header-rows: 1

   * - register file
     - before, 2 mW (VDD / VSS)
     - after, 2 mW
     - before, sign-off
     - after, sign-off
   * - bank 0 (398.3, 101.0)
     - 1.52% / 5.34%
     - 0.60% / 1.11%
     - 4.12% / 10.01%
     - 1.53% / 2.55%
   * - bank 1 (406.7, 101.0)
     - 1.53% / 5.52%
     - 0.51% / 1.16%
     - 4.49% / 10.78%
     - 1.39% / 2.74%
   * - bank 2 (425.0, 101.0)
     - 1.76% / 5.66%
     - 0.72% / 1.21%
     - 4.88% / 10.88%
     - 1.84% / 2.79%
   * - bank 3 (433.4, 101.0)
     - 1.93% / 5.68%
     - 0.70% / 1.17%
     - 5.34% / 10.93%
     - 1.76% / 2.63%
   * - worst anywhere
     - 3.15% (u_slice3) / 6.44% (u_header)
     - 1.71% / 1.54%
     - 5.34% / 10.93%
     - 2.86% / 3.13%

With the specification's figures every register file is within 1.21% and the whole top within
1.71%. Sign-off still reads OPEN::

    fail drop/VDD: 2.8593 % (at most 2), 20 mV at delaybuf_10_clk_core (403.596, 130.14)
    fail drop/VSS: 3.1319 % (at most 2), 21.9 mV at clkbuf_3_1_0_clk_core (423.522, 134.73)

Its worst points are now clock buffers in the rows just above and below the register file column,
where the macro grid cuts the band's M5 and M7 straps short and one M6 pair serves the 4.9 um of
rows between the halo and the core's top. The register files themselves read 2.79% on VSS at 7.5 mW each. Shifting the band's
M6 so that a pair runs along the core's top edge gave 2.82% and 2.93% and was not kept.

M4 spacing
==========

The violation sits on the band's core grid, not at a macro or grid edge: 4.9 um north of bank 2
(outside its 1.08 um halo) and 1.1 um below the core's top, on the VDD M5 strap at x = 427.464 um,
which stood 72 nm from its VSS partner (427.272 to 427.392 um). At the VDD rail (y = 133.92 um) the
strap's M2-M5 stack puts a 104 x 24 nm M4 pad (VIA45_1_2_58_58) at 427.472 to 427.576 um. Net
``net10991`` (scan enable from ``place10999`` to flops of the request FIFO and the read arbiter) passes between
the two straps, dropping a VIA34 into the gap, and the router added two M4 patches to it::

    NEW M4 ( 427401 133884 ) RECT ( 20 -12 53 12 )
    NEW M4 ( 427401 133884 ) RECT ( 53 -12 72 12 )

The second ends at 427.473 um, 1 nm inside the pad's projection and 12 nm below it, against 24 nm
(sign-off's routing check: Metal Spacing and Lef58EolKeepOut on M4, VDD and net10991; the deck:
M4.S.1, 2 markers). The router's own last iteration reported no violation. The block has no
routing obstruction. Between a pair's two stacks the M4 slot is 88 nm, exactly one signal via pad
and its spacing on both sides, so a via there has no room for a patch. The routed top has 1,284
signal VIA34 in such gaps and 25 M4 patches on them, and this is the only one of its 4,640 M4
patches within spacing of a grid pad.

The fix is in ``top_pdn.tcl``: the band's M5 straps of the two rails stand half a pitch apart
(spacing 2.58 um) instead of in pairs, so there is no slot narrower than a few tracks between two
rails' stacks. Each rail keeps its 5.4 um pitch and stack count. It costs about two M5 tracks in
5.4 um and raises the worst cell drop with the specification's figures from 1.43% to 1.71% on VDD
(a clock buffer above bank 0); the register files do not change. The partitions keep their pairs,
which routed clean.

Register-file column
====================

The top of commit 31f00f0 (runs/top-tree-common-point.rst) read 2.50% on VDD and 1.72% on VSS in
its full sign-off. Its voltage map (sign-off's ``VDD.voltage.csv``) put the worst cells on one
rail: y = 130.14 um over banks 0 and 1 (0.6825 V, 109 cells between x = 411 and 451 um) and
y = 99.90 um under banks 2 and 3 (0.6850 V), each the first rail beyond a register file's halo.
The band's VDD M5 straps there began at 130.657 um, above the rail: pdngen keeps the band's
straps a halo (1.08 um) away from the macro, and the rail lies 20 nm beyond it, so it had no
M2-M5 stack between x = 408.4 and 435.4 um and took its current 13 um along M1 and M2. The next
worst cells stood in the 7.8 um column between banks 1 and 2, on rails 4 um from the one VDD
M5 strap there, in a drop of about 10 mV that the four register files (7.5 mW each in sign-off)
make around them.

Each candidate grid was built on that routed database with its VDD and VSS special wires removed
(the method above) and judged by sign-off's IR check alone (``signoff run signoff/fbd_top.toml
--only ir`` with the variant pointed at the scratch database, about 6 min each):

.. list-table:: Static drop, sign-off's IR check, routed top of commit 31f00f0
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - as built (full sign-off)
     - 2.50%
     - 1.72%
   * - B: register files' grid halo 0.54 um north and south (band straps reach the first rail)
     - 2.02%
     - 1.72%
   * - C: B, and M6 pairs every 2.7 um across each register file
     - 1.97%
     - 1.58%
   * - D: C, and the VDD bumps moved 20 um along the strip (21 columns)
     - 1.97%
     - 1.58%
   * - E: C with the M6 pairs every 1.35 um
     - 1.93%
     - 1.51%
   * - F: C, and the band's M5 straps 2.7 um apart a rail (5.4 um before)
     - 1.70%
     - 1.58%
   * - G: F with the M6 pairs every 1.35 um
     - 1.61%
     - not read

F is the new grid of ``top_pdn.tcl``. Its worst VDD point is a register file itself (bank 1,
0.6881 V), so what remains is the drop of the mesh around the column rather than of a rail. G
halves M6 over the register files, where the return bus crosses them, for 0.09% more, and was not
taken. D had no gain and would have cost the array a column. The band's M5 power straps now take
8.9% of M5 (4.4% before); the global route of commit 31f00f0 used 9.0% of M5 and 10.8% of M3 for
signals. The top built again on this grid (runs/top-rebuild-grid.rst, commit 3647c84) routed with no
violation after M7's reduction at global route was taken from 25% to 10%, and its full sign-off
reads 1.72% on VDD and 1.59% on VSS; the IR check passes.

Not checked
===========

- The top was not routed on the new grid, so routability (M5 and M7 over the register files,
  M7 over the strip) and the M4 fix await the next full pass, and no DRC deck ran on it. A script
  of our own measured, around the register files, the new grid's cuts at 34 nm (V4, V5), 46 nm (V6, V7) and 74 nm (V8), and the
  closest VDD and VSS straps at 72 nm (M5), 128 nm (M7), 1.257 um (M8) and 0.8 um (M9).
- The M9 pairs keep their 0.8 um gap, which the bump list fixes at 2.4 um between the rails, so the
  M9.S.8 markers that stock blocks also show now come every 5 um rather than every 40 um.
- Cell power in ``top_ir_report.tcl`` is at the default activity, not the workload, which is why
  it reads the clock buffers lower than sign-off does. SRAM figures rest on the typical-only
  Liberty and are estimates.
