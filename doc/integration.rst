===========================
Esens-FBD integration notes
===========================

Esens-FBD is a hard block placed between the display DMA to the north and the compositor to the
south. It is a strip of 870 x 136 um, fixed at RTL freeze (see the specification, section
Floorplan). It is delivered as GDS, a LEF abstract, Liberty timing models, a netlist, SPEF and SDC,
for the base revision and for the ECO revision. The two revisions have the same outline, pins and
timing budgets.

Placement and pins
==================

- The AXI read port and the command stream pins sit in the middle of the north edge, facing the
  display DMA.
- Pixel link k leaves on the south edge under slice k, so the four links come out in the order 0, 1,
  2, 3 from west to east, with a gap in the middle under the header unit.
- Clocks, resets and scan enter on the west edge.
- The block uses M1 to M7 for signals. M8 and M9 carry only power, as a mesh fed by bumps on a 40 um
  pitch for each rail.

Clocks
======

==============  ===============  ===========================================================
clock           frequency        source
==============  ===============  ===========================================================
``clk_core``    1.06 GHz         display processor core clock, shared with the sequencer and
                                 the compositor
``clk_fabric``  933 MHz          interconnect clock of the AXI subordinate, asynchronous to
                                 the core clock
shift mode      100 MHz on both  the tester's scan clock, driven on both clock ports
==============  ===============  ===========================================================

Either clock may run below its frequency in the table, at any ratio to the other. The throughput
figures hold at the frequencies in the table.

The block has no divided or generated clock. The block's timing model reports the insertion delay
of each clock from its west pin, which the chip's clock tree takes into account so that the port
budgets below hold.

Port timing budgets
===================

The budgets hold in functional mode at the corners of the specification, section Clocks. Each
counts from the mean clock arrival at the block's port registers.

======================================  ==========  ===========  ============
ports                                   clock       input delay  output delay
======================================  ==========  ===========  ============
``axi_*``                               clk_fabric  430 ps       430 ps
``cmd_valid``, ``cmd_data``             clk_core    425 ps
``cmd_ready``                           clk_core                 425 ps
``pixk_valid``, data, tag, last, error  clk_core                 380 ps
``pixk_ready``                          clk_core    380 ps
======================================  ==========  ===========  ============

Each output comes from a register, and each input goes to a register with little logic before it.
The block has no combinational path from an input port to an output port, except the reset gating
of the handshakes, which is driven from the reset synchronizers.

Reset sequencing
================

- ``rst_core_n`` and ``rst_fabric_n`` may be asserted asynchronously, alone or together, at any
  time. Each must stay low for at least the minimum length given in the specification, section
  Resets, and both clocks must run during and after it.
- They may be released in either order and need no sequencing between them. The block holds
  ``cmd_ready`` low until both sides are ready.
- ``rst_fabric_n`` must also reset the AXI subordinate path, so that no R beat of a read issued
  before the reset arrives after it. The block drops ``axi_arvalid`` and ``axi_rready`` during the
  reset, which AXI allows only when both ends are reset.
- A core reset stops the pixel links at once, possibly in the middle of a superblock, without a last
  beat. The compositor should be reset with the same reset, or drop a superblock that ends without
  ``pixk_last``.
- In shift mode both resets are held high.

What the integrator provides
============================

- Both clocks from the sources above, and both resets as described under Reset sequencing.
- An AXI4 subordinate with a 256-bit data path and 40-bit addresses that returns read beats in order
  for one ID, accepts 1-, 2- and 8-beat INCR reads, and can hold all the reads the block may have
  outstanding (see the interface description, section AXI use). It may respond SLVERR or DECERR,
  and the block flags the superblocks concerned. The block has no write channels and drives no
  ARLOCK, ARQOS, ARREGION or ARUSER, which the interconnect ties to 0.
- A layer sequencer on the command stream that keeps header bases 256-byte aligned and payload
  bases 32-byte aligned, and that keeps to the fetch orders and averaging window of the
  specification, section Throughput, wherever it needs the full 8 pixels a cycle. Its prefetch depth
  may assume the bound of the specification, section Header-hit latency.
- A compositor that takes the four links, each a valid/ready stream of 128-beat superblocks with
  tags, and keeps ``pixk_ready`` high wherever it needs full rate.
- Scan access to the 26 chains through ``scan_in`` and ``scan_out``, with ``scan_en`` held at 0 in
  functional mode.
- Power through the bumps of the M8 and M9 mesh. The block's static IR drop budget counts from
  those bumps.
