====================================
Top on the routed partitions' views
====================================

``make -f flow/Makefile fbd_top NUM_CORES=8`` at commit 7e9acdd, on the views written from the
partitions' routed databases of commit 2822e54, with the scan-port exceptions and the reset leaves
of the top trial (runs/top-trial-tree-views.rst). Timing at SS with OCV and hold at FF, flow SDC.

Clock tree
==========

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - partition clock pins
     - 503 to 548 ps (header unit first, at the band's middle)
   * - partition registers, pin plus view insertion
     - 758.7 to 768.7 ps (views: 221.1 ps slice, 255.4 ps header unit)
   * - top registers against partition registers
     - 771.1 against 776.5 ps, after 6 delay buffers at the tree's root and 1 at the trunk's
   * - partition delay buffers
     - 44
   * - register-file clock leads on their writers
     - 42.5, 79.9, 86.6 and 7.2 ps (fabric side), 46.4, 35.5, 57.9 and 30.9 ps (core side)
   * - setup and hold after repair
     - +0.3 ps, and hold met with its 10 ps margin after 7,880 hold buffers

Global route
============

The first global route ran with our FASTROUTE_TCL of commit 7e9acdd, which replaced the platform's
layer adjustment of 0.25 by 0.5. It ran 27 of its 30 overflow iterations with about 2,480
overflowing gcells left, all horizontal, in the band around the return buffer, and we stopped it.
With the script gone and the platform's settings applied to the tree-built database again (commit
0370934), global route ended with no overflow, 682,706 um of wire and 18.6% of the resources in
use. Repair then left:

* setup -70.2 ps on two endpoints (TNS -111.3 ps): ``u_command_decoder/link_last_q[0]`` and
  ``pix0_valid`` (-42.6 ps). Both start at link 0's handshake gate ``g_link[0].u_leaf``, placed at
  the link's pins on the south edge, whose clock arrives at 962 ps against 703 ps at the decoder's
  register (late and early derates included), and then cross 300 um to the band.
* hold met with its margin, after 1,398 more hold buffers.

Detailed route
==============

On eight threads the passes left 12,405 violations (about 40 minutes), 1,527 and 938 (about 20
minutes each), and the fourth was at half-way with 498 when the session ended. The same database
was routed to the end afterwards (runs/top-routed.rst).

What follows
============

* Clock link 0's gate from a leaf next to its pins, or move the gate into the band and budget the
  pins' path, before the next top run.
* Hang each register file's read and write clock on one tap, so that both lead their writers by
  40 to 60 ps.
