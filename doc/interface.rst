===================
Esens-FBD interface
===================

This is what the block shows at its ports and registers. The format of headers, payloads and link
beats, and the rules that flag a superblock, are in the specification, section Format. Timing
budgets at the ports are in the integration notes.

Ports
=====

Command stream
--------------

The layer sequencer sends 64-bit command beats on ``clk_core``. A beat is accepted at each rising
edge at which ``cmd_valid`` and ``cmd_ready`` are both high.

=============  =====  =========  ============  =====================================
port           width  direction  clock         meaning
=============  =====  =========  ============  =====================================
``cmd_valid``  1      in         ``clk_core``  command beat valid
``cmd_ready``  1      out        ``clk_core``  the block accepts a beat at this edge
``cmd_data``   64     in         ``clk_core``  command beat (see Command stream)
=============  =====  =========  ============  =====================================

``cmd_ready`` comes from a register and does not depend on ``cmd_valid``. It is low while a
configuration write waits, while the header unit has no lookup slot free, and around a reset as
given under Reset. The sequencer holds a beat, with ``cmd_data`` unchanged, until it is accepted.

AXI4 read manager
-----------------

The block has only a read address and a read data channel, on ``clk_fabric``. It has no write
channels.

===============  =====  =========  ==============  ===============================================
port             width  direction  clock           meaning
===============  =====  =========  ==============  ===============================================
``axi_arvalid``  1      out        ``clk_fabric``  read address valid
``axi_arready``  1      in         ``clk_fabric``  read address ready
``axi_araddr``   40     out        ``clk_fabric``  byte address, 32-byte aligned
``axi_arlen``    8      out        ``clk_fabric``  beats minus one (0, 1 or 7)
``axi_arsize``   3      out        ``clk_fabric``  always 5 (32 bytes)
``axi_arburst``  2      out        ``clk_fabric``  always INCR (01)
``axi_arid``     4      out        ``clk_fabric``  always 0
``axi_arcache``  4      out        ``clk_fabric``  always 0011 (normal, non-cacheable, bufferable)
``axi_arprot``   3      out        ``clk_fabric``  always 000
``axi_rvalid``   1      in         ``clk_fabric``  read data valid
``axi_rready``   1      out        ``clk_fabric``  read data ready
``axi_rdata``    256    in         ``clk_fabric``  read data beat
``axi_rresp``    2      in         ``clk_fabric``  response, anything but OKAY (00) is an error
``axi_rlast``    1      in         ``clk_fabric``  not used
``axi_rid``      4      in         ``clk_fabric``  not used
===============  =====  =========  ==============  ===============================================

Pixel links
-----------

There are four links, k = 0 to 3, each on ``clk_core``.

==============  =====  =========  ============  ==============================================
port            width  direction  clock         meaning
==============  =====  =========  ============  ==============================================
``pixk_valid``  1      out        ``clk_core``  beat valid
``pixk_ready``  1      in         ``clk_core``  the compositor accepts a beat at this edge
``pixk_data``   64     out        ``clk_core``  two pixels, data[31:0] left, data[63:32] right
``pixk_tag``    16     out        ``clk_core``  tag of the superblock request, on every beat
``pixk_last``   1      out        ``clk_core``  beat 127 of the superblock
``pixk_error``  1      out        ``clk_core``  superblock flagged, on beat 127 only
==============  =====  =========  ============  ==============================================

Clocks, resets and scan
-----------------------

================  =====  =========  ============  ============================================
port              width  direction  clock         meaning
================  =====  =========  ============  ============================================
``clk_core``      1      in                       core clock, scan clock of chains 0 to 23
``clk_fabric``    1      in                       fabric clock, scan clock of chains 24 and 25
``rst_core_n``    1      in         asynchronous  core reset, active low
``rst_fabric_n``  1      in         asynchronous  fabric reset, active low
``scan_en``       1      in         both          scan enable, 0 in functional mode
``scan_in``       26     in         by chain      scan chain inputs
``scan_out``      26     out        by chain      scan chain outputs
================  =====  =========  ============  ============================================

The chains are numbered as in the specification, section Scan. In functional mode ``scan_en`` is 0
and ``scan_in`` is ignored. ``scan_out`` has a defined value to sample only in shift mode, at the
shift clock; in functional mode it follows the last register of its chain and is not to be sampled.


Command stream
==============

Bits [63:60] of a beat hold the opcode.

======  ===================  ===========================================================
opcode  packet               effect
======  ===================  ===========================================================
1       superblock request   decode one superblock on the next link in rotation
2       configuration write  write one per-layer register, after earlier superblocks end
other   none                 the beat is accepted and has no effect
======  ===================  ===========================================================

Superblock request
------------------

=======  =====  =============================================
bits     width  field
=======  =====  =============================================
[63:60]  4      opcode 1
[59:57]  3      layer
[56:41]  16     tag, returned on every beat of the superblock
[40:29]  12     y, superblock row
[28:17]  12     x, superblock column
[16:0]   17     ignored, sent as 0
=======  =====  =============================================

The request decodes superblock ``index = (y * pitch + x) mod 2^24`` of the layer, whose header is
at byte address ``header_base + index * 32`` (40-bit wrap). Request n, counting superblock requests
from the end of the last core reset, appears on link n mod 4. A request uses the layer's registers
as they are after all beats accepted before it.

Configuration write
-------------------

=======  =====  =========================================
bits     width  field
=======  =====  =========================================
[63:60]  4      opcode 2
[59:57]  3      layer
[56]     1      ignored
[55:52]  4      register number (see Per-layer registers)
[51:40]  12     ignored
[39:0]   40     value
=======  =====  =========================================

A configuration write waits until every superblock request accepted before it has sent its last
beat on its link. It then writes the register and invalidates the whole header cache. A register
number above 4 writes nothing but still waits and invalidates.


Per-layer registers
===================

Each of the eight layers has the registers below. All registers are 0 after a core reset and keeps
its value through a fabric reset.

========  ============  ============  =======================================================
register  name          value bits    meaning
========  ============  ============  =======================================================
0         header base   [39:0]        byte address of the header of index 0, 256-byte aligned
1         payload base  [39:0]        byte address the header's payload offsets count from,
                                      32-byte aligned
2         layout        [11:0], [16]  pitch in superblocks in [11:0], pixel format in [16]
                                      (0 RGBA8888, 1 RGB101010A2)
3         qtable low    [31:0]        quantizer table entries 0 to 7, entry i at [4i+3:4i]
4         qtable high   [31:0]        quantizer table entries 8 to 15, entry 8+i at [4i+3:4i]
========  ============  ============  =======================================================

Value bits not listed are ignored.

A header base whose bits [7:0] are not zero is used with those bits taken as zero, and the layer is
flagged until the next header base write with those bits zero. A payload base whose bits [4:0] are
not zero is handled the same way, with its own flag. While either flag is set, each superblock of
the layer ends with ``pixk_error`` on its last beat.


AXI use
=======

Reads
-----

The block issues two kinds of read, both with the fixed AR fields in the port table:

- a header fill, 8 beats (``arlen`` 7) at the 256-byte aligned address of a group of eight headers
- a payload read, 2 beats (``arlen`` 1) at a 64-byte aligned address, or a single beat (``arlen``
  0) for the odd first word or the even last word of a superblock's payload, at the word address
  times 32

No read crosses a 4 KB page. Every payload word of a superblock is read exactly once, for each
request, and the block never reads payload words beyond the W words of the superblock (see the
specification, section Offsets and word count). Header groups may be read ahead of any request for
them, and a group may be read again.

``axi_arvalid``, once high, stays high with the address unchanged until ``axi_arready``, except at a
fabric reset. The block issues at most one read a fabric cycle and has at most 320 beats of reads
outstanding, 64 payload words for each slice and eight header fills.

Responses
---------

All reads use ID 0, so the subordinate returns their beats in issue order. ``axi_rlast`` and
``axi_rid`` are not checked. ``axi_rready`` is high except when the return buffer, with the one beat
staged in front of it, is full, and during a fabric reset. A beat with ``axi_rresp`` other than OKAY
is used with its data as it came. A payload beat flags the superblock whose payload it carries. A
header beat flags only the superblock whose own header it carries, and keeps its whole group of
eight headers out of the header cache, so they are read again when next requested. A request that
waits for that fill when the beat passes takes its header from the beat and is flagged. One that
looks its index up once the fill has ended reads the group again. Which of the two meets a request
accepted while the fill is outstanding is free.


Pixel links
===========

Each link carries the superblocks of the requests assigned to it (see Superblock request), one
after another in request order, 128 beats each, with no interleaving. The beat order is in the
specification, section Beats on the link.

- ``pixk_valid`` comes from a register and does not depend on ``pixk_ready``.
- Once ``pixk_valid`` is high it stays high, with data, tag, last and error unchanged, until the
  beat is accepted. A core reset is the only exception.
- Gaps may occur between any two beats. The throughput figures hold for a compositor that keeps
  ``pixk_ready`` high (see the specification, section Throughput).
- ``pixk_ready`` may change at any edge. A link waits as long as the compositor holds it low, and no
  beat is lost or repeated.


Reset
=====

Each reset port asserts asynchronously and must stay low for at least the minimum length given in
the specification, section Resets. Both clocks must run during and after a reset.

===============  ==============================================  =============================================
port             ``rst_core_n`` alone                            ``rst_fabric_n`` alone
===============  ==============================================  =============================================
``cmd_ready``    low from the assertion until the core side is   low from the third ``clk_core`` edge after the
                 out of reset and the fabric side has drained    assertion (the fourth when the assertion falls
                 every read outstanding on AXI                   in the setup window of that edge's first
                                                                 register) until the fabric side is out of
                                                                 reset, every superblock accepted before
                                                                 ``cmd_ready`` fell has sent its last beat, and
                                                                 both crossings are empty. It changes only at
                                                                 ``clk_core`` edges
``pixk_valid``   low from the assertion, so a superblock on the  unchanged, and every accepted superblock ends
                 link stops without its last beat                with 128 beats, flagged if it lost any beat
``pixk_ready``   ignored during the reset                        honoured
``axi_arvalid``  reads may still be issued in the first 3        low from the assertion
                 fabric cycles after the assertion. A read
                 already presented stays until accepted, then
                 low until the drain is done
``axi_rready``   high from the third fabric edge after the       low from the assertion
                 assertion at the latest, and beats are
                 discarded until none is outstanding
registers        return to 0                                     kept
===============  ==============================================  =============================================

With both resets asserted every port is in its reset state, with ``cmd_ready``, every
``pixk_valid``, ``axi_arvalid`` and ``axi_rready`` low. The resets may be released in either order.

After a core reset, superblock requests count from 0 again, so the first request goes to link 0.
Superblocks accepted before a core reset do not appear.

After a fabric reset, a superblock accepted before it either decodes as usual or ends with
``pixk_error``. It is flagged when any header or payload beat it needs had not yet been delivered
inside the block when the reset asserted, because every such beat is completed as an error. The
pixels of such a flagged superblock depend on which beats were lost and cannot be predicted at the
ports. Superblocks accepted after ``cmd_ready`` rises again decode as usual.

A command beat presented in the first cycle after a reset ends is held by the sequencer until
``cmd_ready`` rises, and is then accepted and decoded as usual. The same holds for a beat presented
at any time during a reset.


Order and contention
====================

Where requests meet on one address or resource the outcome is as follows.

Configuration and superblocks in flight
  Superblocks accepted before a configuration write decode with the old register values, those
  accepted after with the new ones, because the write waits for the earlier ones (see Configuration
  write). It waits even when no earlier superblock uses its layer. Several writes in a row apply in
  order. Other opcodes never wait.

Invalidate and a fill in flight
  A header fill outstanding when the cache is invalidated never installs. Every superblock accepted
  after a configuration write therefore takes its header from a read issued after the write
  applied, and a prefetch made for the old values cannot supply it. A header fill with an error
  on any of its beats never installs either.

Two requests for one superblock index
  Each request decodes on its own link with its own tag. With no configuration write between them
  they give the same pixels and the same flag. The second may hit the header that the first
  fetched, or wait for the same fill. Each request reads its own payload.

Hits and fills at the header SRAMs
  Lookups have priority. Fill beats wait in the fill buffer and are written in cycles without a
  lookup. The outcome is the same either way, and the latency of a hit does not change (see the
  specification, section Header-hit latency).

Return-bus beats and aligner reads at the payload buffer
  Beats are written first. The aligner reads a word only after it has been written, and the 2-in-4
  rule of the return bus leaves it enough read cycles for 128-cycle decode. The outcome is the
  same either way.

Payload reads of different slices
  The order of reads between slices is free, within the arbiter's rules that no slice is granted
  twice in a row while another has a read waiting, and that a slice reading alone is granted at
  most once in any five core cycles. Within one slice, reads are issued in word
  order, superblock after superblock. Header fills go before any payload read waiting at the same
  time, unless the block already has its limit of header fills outstanding (see AXI use).

Back-pressure on one link
  The other links go on while their slices have work. Requests go to the slices in strict rotation
  and the header unit keeps requests in order. A held link takes six superblocks, one in each tile
  buffer and four in its header slots, or seven when it is held at one of a superblock's last two
  beats (see the specification, section Header slots), so once its slice holds them, the next
  request for it holds every later request, and the other links drain and then wait.
  When the link is ready again all links resume. No beat is lost or reordered, and the AXI port
  and the return bus do not stall for it.

A reset and traffic
  The outcome at each port is given in the table under Reset. A configuration write that waits
  when a fabric reset asserts applies once the earlier superblocks have ended. One that waits when
  a core reset asserts is lost with the registers.

Superblocks on different links
  The relative timing of superblocks on different links is free.


Revisions
=========

The block is delivered in two revisions, base and ECO. They differ only in the meaning of
sub-block mode 11, which the base revision decodes as raw and the ECO revision as a plane fit with
midpoint-rounded residuals (specification, section Mode 11 in the ECO revision). The pixels and
the error flag of a superblock that holds a mode-11 sub-block therefore depend on the revision.
Ports, packets, registers, timing and every other outcome in this description are the same in
both.
