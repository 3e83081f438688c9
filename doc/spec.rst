=======================
Esens-FBD specification
=======================

Esens-FBD decodes compressed framebuffer tiles for the layer DMA of a mobile display processor. The
layer sequencer sends superblock requests and configuration packets on a 64-bit command stream. For
each request the block reads the superblock's header and payload over one AXI4 read port, decodes
the 256 pixels and returns them on one of four 64-bit pixel links to the compositor.

We build it on ASAP7 with OpenROAD-flow-scripts as a top level, ``fbd_top``, that holds two
partition types:

- one header unit, ``fbd_header`` (instance ``u_header``), with the header cache, the parser and
  payload request issue
- four decode slices, ``fbd_slice`` (instances ``u_slice0`` to ``u_slice3``), each with a payload
  buffer, the bit aligner and unpack crossbar, dequantization and reconstruction, two decoded-tile
  buffers and one pixel link

The top's own logic is the command decoder with the layer registers, the read arbiter, the AXI
reader, the return buffer with its clock crossing, and the return bus.

A request passes through the block as follows:

- The command decoder computes the superblock index and header address and sends a lookup to the
  header unit. Requests go to the four slices in strict rotation.
- The header unit finds the header in its cache or fetches the aligned group of eight headers that
  holds it. The parser turns the sixteen sub-block sizes into byte offsets and a word count, and the
  header message goes to the slice.
- The header unit requests the superblock's payload words a burst at a time, as the slice's payload
  buffer frees space. The top issues the reads on AXI, passes the beats through the return buffer
  into the core clock and delivers them to the slice on the return bus.
- The slice extracts two pixels a cycle, dequantizes and reconstructs them into one decoded-tile
  buffer, and sends the other buffer's finished superblock on its link in 128 beats.

The ports, command packets and per-layer registers are given in the interface description. The
integration notes give the clock sources, the reset sequencing and the port timing budgets.


Format
======

The fields below are bit exact. The reference model, the RTL and the testbench all follow them.

Words and bit order
-------------------

Memory is little endian. A 32-byte word is a 256-bit vector in which byte j is bits [8j+7:8j]. A
superblock's payload is read as one bit string, in which payload bit k is bit (k mod 256) of payload
word (k div 256).

Superblock and header
---------------------

A superblock is 16x16 pixels, held as sixteen 4x4 sub-blocks in raster order. Sub-block i covers
rows 4(i div 4) to 4(i div 4)+3 and columns 4(i mod 4) to 4(i mod 4)+3 of the superblock. Within a
sub-block, pixel p sits at x = p mod 4, y = p div 4.

Each superblock has a 32-byte header, at the address given in the interface description, section
Superblock request.

=============  ==============================================================
bits           field
=============  ==============================================================
[31:0]         payload offset, in 32-byte words from the layer's payload base
[33+2i:32+2i]  mode of sub-block i (i = 0 to 15)
[71+8i:64+8i]  payload size of sub-block i in bytes (i = 0 to 15)
[255:192]      reserved, ignored
=============  ==============================================================

The modes are:

====  ==========================================================================
mode  meaning
====  ==========================================================================
00    base color plus residuals
01    plane fit plus residuals
10    raw
11    raw in the base revision (the ECO revision gives it a new meaning, see Mode 11
      in the ECO revision)
====  ==========================================================================

Offsets and word count
----------------------

The sub-block payloads follow each other at byte granularity from the start of the superblock's
payload, which is on a word boundary. The header unit computes:

- the byte offset of sub-block i, ``off_i = min(1024, sum of size_j for j < i)``, 11 bits
- the total ``T``, the sum of all sixteen sizes
- the word count ``W = min(32, ceil(T / 32))``, 0 to 32
- a header error when ``T > 1024``

Offsets and W come from the declared sizes only, whatever the modes. The header unit does not look at
a mode except to pass it on to the slice. This keeps the meaning of a mode inside the slice's mode
decode, where the ECO can change it, and out of the header unit, which is frozen before the ECO
(design review, case S1).

Exactly W words are fetched, starting at word address ``(payload_base >> 5) + offset`` (35-bit
wrap). W may be 0. Payload bits at or beyond ``W * 256`` read as zero.

Coded sub-blocks
----------------

A coded sub-block (mode 00 or 01) starts at payload bit ``s = 8 * off_i``. Its fields are:

=================  ======  ===================================================
bits from s        mode    field
=================  ======  ===================================================
0 to 3             00, 01  residual width w0 of channel 0 (0 to 11)
4 to 7             00, 01  width w1
8 to 11            00, 01  width w2
12 to 15           00, 01  width w3
16 to 19           00, 01  quantizer index
20 to 51           00, 01  base color, 32 bits in the layer's pixel format
52 to 83           01      x gradient gx, channel c at bits 8c to 8c+7, signed
84 to 115          01      y gradient gy, same layout
52 (00), 116 (01)  00, 01  sixteen residual groups, to the end
=================  ======  ===================================================

The residual groups are in pixel order p = 0 to 15. Each group holds the pixel's channels 0, 1, 2
and 3 in that order, at widths w0 to w3, in two's complement. A width of 0 gives a residual of 0. A
width above 11 is taken as 11 and flags the superblock.

The sub-block's length in bits is ``L = 52 + 16 * (w0 + w1 + w2 + w3)`` in mode 00 and
``L = 116 + 16 * (w0 + w1 + w2 + w3)`` in mode 01, with the widths as clamped. The widest mode-01
sub-block is therefore 116 + 16 * 44 = 820 bits.

Raw sub-blocks
--------------

A raw sub-block (mode 10, and mode 11 in the base revision) holds sixteen pixels of 32 bits in pixel
order. Pixel p is payload bits ``s + 32p`` to ``s + 32p + 31`` and is taken unchanged, in either
pixel format. L is 512. A raw sub-block whose declared size is not 64 flags the superblock. The slice
makes this check in its mode decode.

A coded sub-block that runs past its declared size reads the bytes that follow as they are. Nothing
else is checked about overlap between sub-blocks.

Pixel formats
-------------

Each layer has one of two 32-bit pixel formats. A base color and a pixel use the same layout.

======  ===========  ============================================  ==============
format  name         channel bits                                  channel widths
======  ===========  ============================================  ==============
0       RGBA8888     c at [8c+7:8c]                                8, 8, 8, 8
1       RGB101010A2  c0 [9:0], c1 [19:10], c2 [29:20], c3 [31:30]  10, 10, 10, 2
======  ===========  ============================================  ==============

Reconstruction
--------------

For channel c of the pixel at (x, y) in a coded sub-block, with n_c the channel's width in the
layer's format:

- ``q = qtable[qidx]``, where entry i of the layer's 64-bit quantizer table is bits [4i+3:4i]
- ``d = res << q``, signed, computed in at least 28 bits so that it cannot overflow
- mode 00: ``v = base_c + d``
- mode 01: ``v = base_c + gx_c * x + gy_c * y + d``, with ``base_c`` unsigned and the gradients
  signed 8-bit
- the pixel's channel is ``clamp(v, 0, 2^n_c - 1)``, packed in the layer's format

Clamping of a channel is normal operation and does not flag the superblock.

Mode 11 in the ECO revision
---------------------------

The ECO revision decodes mode 11 as a plane fit with midpoint-rounded lossy residuals. The base
revision decodes it as raw (see Raw sub-blocks). Both revisions are delivered, and this subsection
holds for the ECO revision only. Everything else in the format is the same in both.

A mode-11 sub-block has the mode-01 layout, from payload bit ``s = 8 * off_i``:

=============  ============================================================
bits from s    field
=============  ============================================================
0 to 15        residual widths w0 to w3, 4 bits each, w0 at bits 0 to 3
16 to 19       quantizer index qidx
20 to 51       base color, 32 bits in the layer's pixel format
52 to 83       x gradient gx, channel c at bits 8c to 8c+7, signed
84 to 115      y gradient gy, same layout
116 to L - 1   sixteen residual groups in pixel order, channels 0 to 3 at
               widths w0 to w3, two's complement
=============  ============================================================

A width above 11 is taken as 11 and flags the superblock, and ``L = 116 + 16 * (w0 + w1 + w2 + w3)``,
at most 820 bits, as in mode 01. The range ``[s, s + L)`` is checked against W like that of any
coded sub-block. The declared size is not checked: a mode-11 sub-block declares its own size, as
modes 00 and 01 do, and the raw-size check applies to mode 10 only. The header unit passes the
sizes on unchanged in both revisions.

Only the dequantization differs from mode 01. The encoder truncates an error e to
``r = e >> q``, an arithmetic shift that rounds toward minus infinity, so r stands for the
interval ``[r * 2^q, r * 2^q + 2^q - 1]``. The decoder returns the middle of that interval,
rounded up. With ``q = qtable[qidx]`` from the layer's table, for channel c of the pixel at
(x, y):

- ``t = r << q``, limited to the 12-bit signed range ``[-2048, 2047]``
- ``d = t | ((1 << q) >> 1)``, the OR taken on bits 10 to 0 of t, so bit q-1 is set for q from 1
  to 11 and nothing is set for q = 0 or q from 12 to 15
- ``v = base_c + gx_c * x + gy_c * y + d``, and the channel is ``clamp(v, 0, 2^n_c - 1)``, with
  n_c from the table under Pixel formats (8 in RGBA8888, 10 or 2 in RGB101010A2)

The low q bits of an unlimited t are zero, so the OR adds exactly ``2^(q-1)``. The midpoint is
added upward for either sign of r. For r = -1 at q = 3 the interval is -8 to -1, and d = -4. At
q = 0 the decoded value is r itself, lossless as in mode 01, and from q = 12 on mode 11 decodes
like mode 01.

The limit only matters for residuals that no truncating encoder produces. A real error lies
between -1785 and 1791 (a channel of 0 to 1023 against a plane term of -768 to 1785), so for q up
to 11 its t stays within 12 bits and d is exactly the midpoint. Other payloads still decode in a
defined way. A t limited to 2047 clamps every channel to its maximum. A t limited to -2048 still
gets its midpoint, so with q of 10 or 11 and a plane term above 1536 or 1024 the channel comes out
above 0. Clamping is normal operation and does not flag the superblock, in either pixel format,
and the 2-bit channel of RGB101010A2 follows the same rule.

Worked example, RGBA8888. Sub-block 0 is mode 11 with widths 4, 4, 4, 4, qidx 2, base color
0xFA1EC864 (channels 100, 200, 30, 250), gx (3, -5, 0, 1) and gy (-2, 4, 7, 0). Its leading fields
are bits 115 to 0 = 0x000704FE_0100FB03_FA1EC864_2_4444. The layer's table entry 2 is 3, so q = 3
and the midpoint is 4. Pixel (2, 1) has the residuals (2, -3, 5, -8):

=======  ==========  ==  ===  ===  ===================  ===================
channel  plane term  r   t    d    channel, mode 11     channel, mode 01
=======  ==========  ==  ===  ===  ===================  ===================
0        104         2   16   20   124                  120
1        194         -3  -24  -20  174                  170
2        37          5   40   44   81                   77
3        252         -8  -64  -60  192                  188
=======  ==========  ==  ===  ===  ===================  ===================

The pixel is 0xC051AE7C, against 0xBC4DAA78 for the same fields in mode 01. Pixel (0, 0), with
the residuals (-8, 7, -1, 0), gives 40, 255 (clamped from 260), 26 and 254.

Worked example, RGB101010A2. Sub-block 0 is mode 11 with widths 11, 11, 6, 2, qidx 5 in a table
whose entry i is i, so q = 5 and the midpoint is 16, and base color channels 512, 0, 1023, 2.
Pixel (0, 0), whose plane term is the base color, has the residuals (-1024, 1023, -32, 1):

=======  ==========  =====  ======  =====  =========  ==========
channel  plane term  r      t       d      v          channel
=======  ==========  =====  ======  =====  =========  ==========
0        512         -1024  -2048   -2032  -1520      0
1        0           1023   2047    2047   2047       1023
2        1023        -32    -1024   -1008  15         15
3        2           1      32      48     50         3
=======  ==========  =====  ======  =====  =========  ==========

Channels 0 and 1 are limited (r << q is -32768 and 32736). The pixel is 0xC0FFFC00. In mode 01
channel 2 would be 0 and the pixel 0xC00FFC00.

Where the slice makes the change is given under ECO preparation. The header unit and the top are
the same in both revisions.

Beats on the link
-----------------

A superblock leaves its link in 128 beats of 64 bits. Beat b (0 to 127) carries row ``b div 8`` of
the superblock, the pixel at column ``2 (b mod 8)`` in data[31:0] and the pixel at column
``2 (b mod 8) + 1`` in data[63:32]. All 128 beats carry the request's tag. The last flag is set on
beat 127 only. The error flag is 0 on beats 0 to 126 and, on beat 127, tells whether the superblock
is flagged.

Error flag
----------

A superblock is flagged when any of the following holds:

- the layer's header base or payload base was last written misaligned (see the interface
  description, section Per-layer registers)
- its header beat, or any of its W payload beats, came back with ``rresp`` other than OKAY, or was
  completed as an error after a fabric reset
- ``T > 1024``
- a coded sub-block has a width above 11
- a raw sub-block's declared size is not 64
- any bit of a sub-block's range ``[s, s + L)`` lies at or beyond ``W * 256``

A flagged superblock is still decoded from the data as it came back, with the clamps above, and
still takes 128 beats. Any header or payload content decodes in bounded time. An all-zero header,
for example, gives W = 0, no payload reads, sixteen mode-00 sub-blocks that read zero bits, black
pixels and a flag.


Top
===

Command decoder and layer registers
-----------------------------------

The command decoder registers each accepted command beat and decodes its opcode. The layer
registers (header base, payload base, pitch, format and quantizer table for eight layers, with two
misalignment flags a layer) sit beside it.

For a superblock request it computes, in two registered stages, the index given in the interface
description, section Superblock request, and the header word address ``(header_base >> 5) +
index`` (35-bit wrap). The lookup then carries the slice number, layer, index, y, pitch, header
word address, payload base word address, tag, format, quantizer table and the layer's misalignment
flag. The lookup leaves the top's output
register at edge 2 (see Header-hit latency). Lookups are sent against LOOKUP_SLOTS (4) credits from
the header unit.

The decoder holds a configuration packet until its count of superblocks accepted and not yet
finished on their links is zero (see the interface description, section Configuration write). The
packet then writes its register, and in the same cycle the top pulses ``invalidate`` to the header
unit, which drops every cached header. The pulse leaves the top no later than the lookup of any
request accepted after the packet. ``cmd_ready`` stays low while a packet waits.

Read arbiter
------------

The arbiter takes read requests from the header unit. It holds READ_SLOTS (2) requests for each of
five sources, the fill source and payload source k for each slice, and returns one credit for each
grant.

- A header fill (8 beats, 256-byte aligned) has priority over payload reads while fewer than
  FILL_LIMIT (8) fills are in the destination list. A fill stays counted there until its last beat
  has left on the return bus.
- Payload reads are granted round robin over the slices that have one waiting. One slice is never
  granted twice in a row while another slice has a read waiting.
- A slice that is the only one with a read waiting is granted again no sooner than the fifth cycle
  after its last grant. Its bursts then reach the return bus far enough apart for the 2-in-4 rule
  below, or a read of another slice that arrives meanwhile is granted between them.
- At most one read is granted a core cycle. It enters the read request FIFO and the destination
  list. In the fabric-lost state (see Resets) it enters the destination list only.

The destination list holds, for each burst in issue order, its destination (header unit or slice
k) and its beat count (1, 2 or 8). Every payload burst reserves at least one payload word, so a
slice has at most 64 bursts outstanding, and with the fill limit the list never holds more than
4 x 64 + 8 = 264 bursts. The list has 264 entries and therefore never stops a grant.

The read request FIFO carries reads to the fabric side. It is an 8-entry flop FIFO with Gray
pointers, deep enough for one read a cycle across the pointer synchronizers.

AXI reader
----------

The AXI reader runs on ``clk_fabric``. It takes reads from the request FIFO and issues them on AR
in FIFO order, with one fixed ID so that beats return in order. Each R beat is captured in one
registered 256-bit stage, with an error bit that is set when ``rresp`` is not OKAY, and written
into the return buffer from there. ``axi_rready`` drops when the return buffer and the stage
together are full. The reader counts the beats outstanding on AXI, which it needs for the drain
after a core reset.

Return buffer and crossing
--------------------------

Four ``fakeregfile_64x64`` macros side by side form one 64-entry FIFO of 256-bit beats, each macro
holding 64 bits of each beat. The fabric side writes, the core side reads. A 64-entry flop column
beside them holds each beat's error bit. The write and read pointers are 7-bit Gray counters that
cross through two-flop synchronizers (``fbd_sync``).

Sixty-four entries are far more than the pointer round trip of about six cycles needs for full
rate. The rest absorbs the cycles in which the return bus holds a beat back.

Return bus
----------

The core side of the return buffer sends one beat a cycle, in destination-list order, on a shared
256-bit bus with a valid for each partition and one error bit. A beat goes out when its destination
can take it:

- A beat for slice k goes only if slice k has received at most one beat in the three cycles before.
  A slice therefore gets no more than 2 beats in any 4 consecutive cycles, which leaves its
  single-port payload buffer at least 2 read cycles in every 4.
- A header beat goes only while the top holds a credit for it, FILL_SLOTS (2) for the header
  unit's fill buffer and one for a header skid register beside the bus register. The header unit
  returns one credit each time a fill-buffer entry frees, and the credit counts in the cycle in
  which it arrives from the header unit's register. The credit loop is 4 cycles long, so a fill
  passes at 3 beats in every 4 cycles and holds the bus for 10 cycles.
- A header beat that the fill buffer cannot take yet waits in the skid register, and the header
  unit takes it from there ahead of the next header beat on the bus. The beats behind it go on.

The bus keeps its order. A beat that has to wait holds the beats behind it, so a header beat at the
head can briefly hold the bus during a run of lookups. Slices do not hold the bus, because every
payload beat has buffer space reserved for it before its read is issued.

The beat read from the return buffer is registered in a bus register at the centre of the band,
which the header unit takes directly. Slices 0 and 1 take their beats from a west pair register and
slices 2 and 3 from an east pair register, one cycle later. Each slice registers the beat again at
its pins (see Partition interfaces) and writes its payload buffer from there, so a payload beat is
written into the payload buffer at the third edge after the bus register.

In the fabric-lost state (see Resets) the return bus completes the burst at the head of the
destination list with zero data and the error bit set, under the same two rules, without reading
the return buffer.


Header unit
===========

Cache and lookup
----------------

The header cache has 64 sets and two ways, and a header goes to set ``index mod 64``. Each way has
a tag SRAM (``fakeram7_64x28``, holding ``{layer, index}`` in 27 of its 28 bits) and a header SRAM
(``fakeram7_64x256``). Valid, LRU and protection bits, and the mark of the protected group in use,
are in flops.

A lookup reads both ways of its set in one access, compares both tags and selects the hit way in the
SRAM's output cycle. If both ways hold the same tag, which can happen after a refetch, way 1 is
taken, and the two copies are equal. A hit marks its way most recently used. The valid bits a
lookup uses are those of its access cycle, and the protection bits those of the cycle after the
compare, in which a miss would be found.

Lookups have strict priority at the SRAM ports. Fill beats are written only in cycles without a
lookup access, so a fill does not delay a hit. A beat writes its tag and header into its way and
clears that line's valid bit in the same cycle. The group's eight lines become valid together when
the fill installs (see Fill buffer and fill table), so a lookup never hits a line of a group that
has not fully arrived.

A request is issued into the cache stages only when its slice has a free header slot and a free
payload job entry (see Payload reads and credits). Both are taken at issue and given back if the
request is cancelled.

Misses
------

A miss blocks the lookup pipeline, and requests leave the header unit in order. The miss is found
in the cycle after the compare, and the request behind it, already in the cache stages, is
cancelled and issued again later.

- If the group's fill installed after the request's cache access, in the compare cycle or in the
  cycle in which the miss is found, the request is looked up again. That fill has already left the
  fill table, and fetching the group again would hold every lookup behind it for a fill round
  trip.
- If an outstanding fill that is not cancelled holds the group, the request waits for it.
- Otherwise the unit allocates a demand fill for the group, ahead of any prefetch that the same
  request starts. When the fill table is full the request waits for an entry.

The waiting request takes its header from its own beat of the fill, with that beat's error bit, as
the beat passes through the fill buffer, whether or not the fill installs. If its beat has already
passed, the request is looked up again once the fill completes. Requests behind it are then looked
up again in order.

Groups and prefetch
-------------------

Headers are fetched in aligned groups of eight. Group g of a layer holds indices 8g to 8g+7 at byte
address ``header_base + 256 g`` and is read as one 8-beat burst. The header base is 256-byte aligned,
so a group does not cross a 4 KB page. Beat j of the group fills set ``(8g + j) mod 64``.

For each layer the unit keeps the group and the row (y) of the layer's last request. Both are
cleared by a reset or an invalidate, so the next request counts as first of both.

- The first request into a group g (its group differs from the layer's last group) prefetches g+1.
- The first request of a row (its y differs from the layer's last y) also prefetches the group
  that holds ``index + pitch`` and the group after it. Both are next-row fills.

A prefetch that would pass index 2^24 - 1 is skipped, because the header address does not wrap with
the index. A row prefetch is also skipped when the pitch is 0.

The row prefetch takes two groups because a row whose first index is not a multiple of 8 needs its
second group within a few requests, long before the first request into its first group could ask
for it. A fill queued behind payload beats at a busy port takes up to about 260 core cycles, against
the 256 cycles that one group of eight requests lasts at full rate, so the next-group prefetch holds
only while the surface keeps to the averaging window below. An earlier revision prefetched two
groups ahead. It fetched two unused groups past every row, which a narrow window cannot afford, and
it was not needed once the workload kept to its averaging window (design review, cases I2 and V2).

A raster scan of a layer, or of a window into it, therefore fetches each group before its first
request and issues a demand fill only at its start. Whether the prefetch is early enough for full
rate is given under Throughput, section Fetch orders at full rate.

A prefetch is not issued when its group is already held by a live entry of the fill table. For each
layer the unit also remembers the last next-row pair, and g+1 is not asked for again when it is one
of those. The two next-row groups are not issued when they equal the request's own group or g+1.
The registers are cleared by an invalidate. Because tags are in SRAM the unit does not check the cache before a prefetch. A group
that is already cached is sometimes fetched again, at the cost of eight beats.

Replacement and protection
--------------------------

Each fill beat chooses its way in its own set when it is written: an invalid way first, otherwise
the LRU way, unless that way is protected, in which case the other way. The filled way becomes most
recently used, and so does the way of every hit.

Both groups of a next-row prefetch are protected from replacement when they install. A set holds
at most one protected way, so a fill always finds a way, and a newer next-row group that installs in
the same sets takes the protection over.

A protected group keeps its protection while the scan is inside it:

- The first hit on a protected line marks its group as the group in use. The hit releases nothing.
- When a later request of the same layer is the first into another group (see Groups and prefetch),
  every protected set of the group in use is released and the mark is cleared. Its LRU bits stay
  as the hits set them.
- When a newer next-row group installs in the sets of the group in use, the mark is cleared without
  a release, because those sets now hold the newer group's protection. This also holds when the hit
  and the install fall in the same cycle.

In raster order a row therefore keeps its first two groups until it has looked up its last index
in each of them, and the sets of its first group left of the window's edge are released with the
rest.

The group in use must outlast two fills into its sets that can arrive after the row's first hit:
the unused group past the previous row's right edge, asked for before the row started, and one of
the row's own two next-row groups. The first goes into the other way, because the group in use is
protected. The second goes into the other way too and takes the protection over, which leaves the
group in use as the LRU way but intact. No further fill reaches those sets before the row leaves
the group, because fills complete in the order they were asked for and the row's next-group
prefetches come back to the same sets only eight groups on. For example, on a pitch of 312 with a
window 177 superblocks wide from x 105, row 1 starts at index 417 in group 52 (sets 32 to 39), and
group 36, past the right edge of row 0, and group 92, of row 1's next-row pair, fill the same sets
while row 1 still needs indices 418 to 423.

Protection serves the scan of one layer. The unit keeps the layer of the last next-row install,
and a lookup from any other layer releases every protected set and clears the mark. With two layers
in use their groups share sets, and a protected way left one way for two live groups, so each fill
evicted the other layer's next group (design review, case V1).

Protection keeps the next row's first groups through the row's own fills. In a window 240
superblocks wide on a pitch of 256, the first group maps to sets 0 to 7, and the row's groups at
+64, +128 and +192 fill the same sets. Without protection three fills into two ways would evict the
prefetch, and each row would start with a miss (design review, case S4).

A next-row group that is never hit, such as the pair fetched below the last row of a window, stays
protected until a newer next-row group takes its sets, a lookup from another layer arrives or an
invalidate clears all protection. It costs its sets one way for other groups and never holds a
fill back.

Replacement choices change only the latency, not a result. A cached header always belongs to the
configuration in force, because invalidates cancel the older fills.

Fill buffer and fill table
--------------------------

The unit keeps up to eight fills outstanding in a fill table in issue order, each with its layer,
group, header address, a next-row bit and a stale bit. An entry is freed when the fill's eighth
beat has been written. Fill beats from the return bus wait in a two-entry fill buffer until a cycle
without a lookup access, and each entry freed returns one credit to the top.

One request can ask for up to four fills: its demand fill, g+1 and the two next-row groups. When
the table has too few free entries they are allocated in that order and the rest are dropped.

A fill installs its group when its eighth beat is written, and only if none of its eight beats had
the error bit set and the fill was not cancelled. Otherwise none of its lines becomes valid, and the
lines its beats replaced stay invalid.

- An invalidate cancels all fills outstanding at that moment. Their beats are still taken from the
  return bus, and a request already waiting on one takes its header from its beat, but the fill
  never installs and no later miss waits on it. This keeps a prefetch that returns after a
  configuration packet from installing the old surface's headers (design review, case S2).
- A beat with its error bit set keeps its whole group out of the cache, and the group is fetched
  again by the next miss. This covers AXI errors and the zero beats that complete a fill in the
  fabric-lost state.
- The unit registers the ``invalidate`` pulse and acts on it one cycle later. It then clears every
  valid and protection bit and the per-layer prefetch tracking, and marks every table entry stale.
  When an invalidate and an installing beat meet in one cycle, the invalidate wins.

Parser
------

The parser is a two-stage prefix sum over the sixteen sizes. It gives ``off_i``, T, W and the header
error. The header message then carries:

- the tag, format and quantizer table
- the sixteen modes as they came
- the sixteen offsets
- ``last_size``, the declared size of sub-block 15 (see Mode decode and unpack)
- W
- an error bit, set when the layer is flagged misaligned, when the request's own header beat came
  back with an error, or when ``T > 1024``

The error bit covers the request's own beat only. An error on another beat of the same group does
not flag it, although it keeps the group out of the cache.

Header messages go to each slice against its header-slot credits (see Header slots). Those for
slices 0 and 1 leave on the west pin group and those for slices 2 and 3 on the east group, one valid
for each slice.

Payload reads and credits
-------------------------

For each slice the unit keeps the read ranges of its superblocks in a queue of four payload job
entries, and a count of the slice's free payload words, 64 at reset. A job entry is taken when the
request is issued into the cache stages and freed when its last burst has been requested. A
superblock's W words from word address A are read in bursts:

- word a is read as a 2-beat burst with a+1 when a is even and a+1 is within the superblock
- every other word is a single beat, which happens only for an odd first word or an even last word

No burst crosses a 4 KB page, and the beats fetched equal the words reserved. A superblock at word
125 with W = 25 is read as one single beat and twelve pairs.

The unit reserves words one burst at a time. A burst is requested when the slice's free count covers
its beats and a read credit is held, and the count drops by its beats. Each ``word_free`` pulse from
the slice adds one. A slice therefore keeps its full 64 words fetched or in flight whatever the sizes
of its superblocks. Bursts of one slice are requested in order, superblock after superblock.


Decode slice
============

Header slots
------------

The slice takes a header message into a queue of HEADER_SLOTS entries in the cycle after its
valid. The count includes the superblock in decode: a message holds its slot from its arrival
until its superblock has freed all its payload words, and the slice then returns ``hdr_credit``.
Every message in the queue stays readable, so that the leading-field port can work ahead into the
next superblock.

Four slots let the 64 words of payload credit, not the messages, limit how far a slice fetches
ahead. With two slots the lookahead was one waiting superblock. Each new message then released a
whole superblock of bursts to one slice, and the 2-in-4 rule ran the return bus at half rate
(design review, case I1).

Payload buffer
--------------

The payload buffer is one ``fakeram7_64x256`` used as a circular buffer of 64 words. Beats from the
return bus are written in arrival order at consecutive positions. Superblock n's words follow those
of superblock n-1 on the same slice. A 64-entry flop column holds each word's error bit.

Return-bus writes take the single port first. The aligner reads in the other cycles, so the 2-in-4
rule leaves it at least 2 reads in every 4 cycles. Of the aligner's readers the word window goes
first, and the leading-field port reads in the cycles that the window leaves. The window holds back
its reads of the next sub-block's words while the field request that the next load needs waits
for a word other than the window's next one. The window's reads below its start (see Aligner) take
the cycles that both leave, ahead of a field request for a later sub-block. A word is read only
after it has been written, which the slice knows from its count of beats received. The leading-field
port reads only words below W, and a word that the window reads at or beyond W is never used.

Aligner
-------

The aligner has two extraction ports. The residual port reads from a four-word window, and the
leading-field port takes its bits straight from the payload buffer's read data.

- The residual port takes two pixels a cycle, at most 88 bits (64 in raw). Its bit pointer advances
  each cycle by twice the sum of the sub-block's widths, or by 64 in raw. This is a one-cycle loop
  of a 10-bit add and the word-advance decision.
- The leading-field port extracts the next sub-block's widths, quantizer index, base and gradients,
  at most 116 bits (15 bytes from byte b of word L), at the parser's offset, while the current
  sub-block runs. It takes the bytes of word L, and of word L+1 where the fields reach into it, from
  every read of those words, whichever reader made it, rotated by b into its field register. It
  reads a word itself only while no read of that word has returned. The fields are complete at the
  end of the cycle in which their last word is read out, and the request fires in that cycle.

Sub-blocks therefore follow with no bubble, also from one superblock to the next while the slice
keeps up, wherever the next sub-block starts within the W words.

The window holds the residual port's words in the order the port reads them: the current
sub-block's words from the port's current word to the word of its last residual bit, then the next
sub-block's words from its first residual word. Its start is the port's current word in the same
cycle. It reads at most three words past its start and never past the end of a sub-block before the
next sub-block's first word is known, from that sub-block's field request or its decoded fields. Of
a sub-block whose end is not yet known it reads only the first two words. Words of a gap between two
sub-blocks are not read once the gap is known.

A read lands in its slot at the end of the cycle after the read. A full window therefore also reads
one word into the start's own slot when one of the port's next two fires leaves the start, and then
makes no further read until the start moves. The port leaves its word when the bit pointer crosses a
word end, and in a sub-block's last cycle when the next sub-block is ready and starts past that
word. The port gives this to the window as a registered flag, which a cycle without a fire clears.
Should the port not fire in time, the window reads the port's current word again one cycle after
finding it neither in its slot nor arriving there.

A sub-block that runs past its declared size can be followed by one that starts below the port's
current word, in a word that the window skipped as a gap or gave up. Offsets never decrease, so the
next start lies at most 116 bits before the current sub-block's first residual bit and never below
its first field word. Every word from the word after the next start up to the window's start was
therefore read for the current sub-block and is still in its slot. As soon as the next start is
known, from its field request or its decoded fields, the window reads the next start's word below
its start, into the word's slot under the next skew:

- While the current sub-block ends at most three words past the next start, no word that it still
  needs shares that slot, and the next start is the only word to read.
- A next start four words below the current end shares its slot with the end word, which the port
  reads in its last cycle. This takes a plane-fit sub-block whose widths add up to 42 or more,
  declared short, followed by a raw sub-block at the same offset. The next sub-block then takes the
  slots right after the end word, as after a gap, and its three words are read again under that
  skew, each once the port no longer needs its slot or, as for a full window, is leaving it.

A field read of such a word fills its slot as well. At the load the window keeps its read pointer
when every word from the new start to the pointer is in its slot, arrives there in the load cycle
or was granted in it. Otherwise it goes back to the first of the new start's four words that is
missing, or to the new start when it reads in the load cycle.

Slot s holds the word whose address plus the skew of its sub-block is s modulo 4. The skew is 0
after reset. The window alone decides each sub-block's skew, and the residual port takes it at the
load and applies it to its slot selects:

- When the next sub-block's first residual word lies four words below the current sub-block's
  last word, the next sub-block takes the slots right after the last word, with the current skew
  plus one.
- Otherwise the next sub-block keeps the current skew when its first residual word has already been
  read under it, as one of the first two words of a sub-block whose end was not yet known or as a
  word kept after a move back.
- Otherwise, when that first word lies more than one word past the current sub-block's last word,
  the next sub-block takes the slots right after the last word. Its skew is the current skew minus
  the number of words between them, modulo 4, and words that were read past the current end before
  the gap was known are given up.
- The skew does not change in a sub-block's last cycle, in which the port may load.

In this way the port finds every word of a sub-block wherever the window has read it, whatever the
layout of declared sizes.

The residual port and the field register take zero in place of words at or beyond W, and the slice
flags the superblock when a sub-block's range reaches them. A field byte loads only from a word that
its request selects, so it stays zero when a read of the same buffer word returns for another
purpose (the window reading ahead into the next superblock's first word, say).

Mode decode and unpack
----------------------

Mode decode is separate, named logic. For each sub-block it turns the 2-bit mode into the controls
of the aligner and the reconstruction (coded or raw, with or without gradients), checks that a raw
sub-block's size is 64, and clamps widths above 11. Both checks flag the superblock.

The message carries offsets, not sizes. For sub-blocks 0 to 14 the raw-size check takes the size
as ``off_(i+1) - off_i``, which equals the declared size whenever ``T <= 1024``. Above that the
superblock is flagged anyway. For sub-block 15 it takes ``last_size`` from the message.

The unpack crossbar splits the residual port's bits into eight residuals, two pixels of four
channels, at the widths and sign-extends them.

Dequantization and reconstruction
---------------------------------

Dequantization and reconstruction take two pixels of four channels a cycle, in three registered
stages after the unpack register:

- Dequantization (``u_dequant``) shifts each residual left by q and limits it to 12 signed bits,
  which gives the same clamped channel. It completes the plane term by adding ``gx_c * x`` to the
  unpack stage's ``base_c + gy_c * y``. Its stage register holds ``deq_residual`` and
  ``deq_plane``.
- The sum stage (``u_recon``) adds residual and plane term.
- The last stage (``u_recon_final``), also separate, named logic, clamps each channel, packs the
  pixel in the layer's format and registers the tile buffer's write word.

Raw sub-blocks take the same stages, with the format's channel widths, unsigned, a zero base, no
gradients and q = 0, so each channel comes out unchanged. The last stage writes one 64-bit word a
cycle, two adjacent pixels, into the tile buffer being filled. The word for pixels (x, y) and
(x+1, y) of sub-block i, with x even, goes to address ``8 (4 (i div 4) + y) + (4 (i mod 4) + x) / 2``,
its link beat number.

Tile buffers and link
---------------------

Two ``fakeram7_128x64`` tile buffers are used ping-pong. Each holds one superblock, 128 words of two
pixels, with its tag and error flag in flops. While one is filled, the other drains to the link in
address order, one beat a cycle, through a two-entry skid register that absorbs the buffer's
one-cycle read latency when ``pix_ready`` falls. The skid register loads only while it is empty. A
beat read while it is full waits at the SRAM output, which holds it until the next read, so only
the output register's load depends on ``pix_ready``.

A superblock takes 16 sub-blocks times 8 cycles, 128 cycles. A malformed superblock, which the slice
flags, can take up to about 190 cycles. While the slice keeps up, the leading-field port takes the
next superblock's first sub-block while the current one decodes, and the next superblock starts
with no gap as long as its payload words arrive in time.

A slice that has run dry, with no superblock in decode, starts its next superblock only once all W
of its words have been written into the payload buffer (at once when W is 0). The rule never acts
while the slice keeps up. Its cost and reason are given under Throughput, section Start-up. Decode
stalls only for missing payload words, for this wait, or for a link that has not yet emptied the
other buffer.

Word freeing
------------

The slice frees payload words in buffer order, one ``word_free`` pulse a word. A word is freed once
neither port needs it again, that is once both the residual pointer and the next sub-block's offset
have passed it. Neither position moves backward, so words free in order.

A superblock ends only when all W of its words have arrived, so that its error flag covers all of
its beats. This costs nothing, since the next superblock's words arrive after them. Up to four words
are freed a cycle, in buffer order, and the beat errors of all of them go into the flag. The words
of a gap become free together once the residual pointer has passed them, and freeing four a cycle
keeps them from delaying the superblock's end. At the end the slice frees whatever of its W words
the pointer did not pass. The ``word_free`` pulses follow from a count, one a cycle. The slice
never reads past W words and frees exactly W, so credits never drift.


Header-hit latency
==================

The sequencer's prefetch depth assumes that a header-cache hit reaches its slice within 11 core
cycles of its request at the command port. Edge 0 is the ``clk_core`` edge at which ``cmd_valid``
and ``cmd_ready`` are both high.

====  =================================================================  ===========
edge  register                                                           partition
====  =================================================================  ===========
0     command beat                                                       top
1     decoded request, first stage of the multiply                       top
2     index and header address, top output register                      top
3     lookup input register                                              header unit
4     SRAM address captured                                              header unit
5     tag compare and way select in the SRAM's output cycle, hit header  header unit
6     parser first stage                                                 header unit
7     offsets, header message in the partition output register           header unit
8     repeater register in the top band                                  top
9     header message register                                            slice
====  =================================================================  ===========

The path into edge 5, from the SRAM clock through the SRAM output, the tag compare and the way
select, takes about 530 ps at SS. This figure rests on the typical-only SRAM Liberty and is an
estimate.

The bound holds whenever the target slice has a free header slot and a free payload job entry and
every earlier request has issued. Lookups issue in order, so an earlier request that waits on a miss
or on a header slot of its own slice (behind a slow malformed superblock, say) also delays this one
(design review, case V4). The bound also holds during a fill and in a run of back-to-back hits,
because fill beats do not take the SRAM port from a lookup. The two spare cycles are margin, not a
budget for fills. The bound ends at the slice's message register. A slice that has run dry starts its
next superblock only once its payload is in (see Decode slice, section Tile buffers and link), which
delays the first link beat but not the hit.

The ports cannot show a hit, so the RTL holds the bound by assertions. The top asserts edges 0 to 2
and 7 to 8. The header unit asserts that such a hit leaves its output register exactly 5 edges after
its lookup input register. The slice asserts that it takes a message in the cycle after its valid.
Every assertion in the RTL is checked only once its reset has been seen asserted at a clock edge,
so a random state before the first reset is not judged (design review, case I4).


Throughput
==========

Budget
------

A slice decodes a superblock in 128 cycles in any mode, so four slices give 8 pixels a core cycle,
one superblock every 32 core cycles (30.19 ns). The port must keep up with that:

- At 27 bits a pixel, headers included, a superblock fetches 864 bytes, 27 beats (one header beat,
  at most 26 payload). That is 28.6 GB/s against the port's 29.9 GB/s (933 MHz times 32 bytes), so
  the port is 95.9% busy. The port gives 28.17 beats per superblock time, a margin of 1.17 beats.
- The return bus drains one beat a core cycle, 13.6% faster than the port fills the buffer, less
  the cycles in which it holds its head beat. Each header fill holds it 2 cycles beyond its own 8
  (see Return bus). A window 16 superblocks wide fetches about 2 header beats a superblock, so at
  540 beats in 20 superblocks the bus is busy in about 86% of its cycles before any 2-in-4 hold.
  With the fill buffer's two credits alone a fill held it 6 cycles beyond its 8, 89% busy, and
  when one slice took a 32-word superblock at every turn, its payload queued behind the holds long
  enough to exceed the credit's slack. A credit loop of 6 cycles would make that 94% and leave
  nothing for the 2-in-4 holds.
- The 2-in-4 rule holds the bus only when beats of one slice follow each other closely in grant
  order. The arbiter rotates over the slices whenever two have reads waiting and spaces the grants
  of a slice that reads alone (see Read arbiter). Because credits are reserved a burst at a time,
  the bursts of the four slices interleave and no slice gets a long run.
- The payload buffer has at least 4 read cycles in each 8-cycle sub-block. The window reads each
  word of the residual stream once and skips the gap words that it knows of. It reads more only for
  a word read ahead of a gap that was not yet known (at most one a sub-block), for a next start
  below its start (one word, or three after a move of four words back), after a move back whose
  words are not all in their slots and after a port that stalled while leaving its word. The
  leading-field port reads at most 2 words a sub-block, none that the window reads while the
  request waits, and the request that the next load needs gets them ahead of the window's reads of
  the next sub-block's words.
- Latency is hidden by the payload credits. A slice keeps 64 words fetched or in flight, which is 256
  cycles of decode at 32-word superblocks and 315 cycles at 26 words. Words are freed in buffer
  order, so a burst is reserved about 20 cycles after the residual port passes the word whose slot
  it takes (the free pulses, the credit register and a pair waiting for its second word). With
  32-word superblocks on a slice, word k of superblock n takes the slot of word k of superblock
  n-2. Its round trip without queueing is about 165 core cycles: 7 from the reservation through the
  grant and the request crossing to AR, 128 fabric cycles (145 core cycles) of memory latency, and
  about 13 through the return buffer's crossing, the return bus, the slice's port register and the
  window. The memory may take up to 128 fabric cycles from AR to the first R beat without loss. Both
  measured runs keep their figures up to 160 fabric cycles, and at 128 with three more cycles on the
  return path than the slice's port register adds.
- A burst therefore has 256 + u - p - 20 cycles from its reservation to its use, where u is the
  cycle of superblock n's decode at which the window or the leading-field port first needs the word
  and p the cycle of superblock n-2's decode at which its residual port passed the word in the same
  slot. When both use their words at the same pace, u is a few cycles below p, the burst has about
  232 cycles, and about 67 core cycles (59 port beats) are left for queueing at the port and on the
  return bus (see Averaging window). A superblock whose sub-blocks are declared far above their
  content needs its later words early. Two turns after an evenly paced 32-word superblock on the
  same slice, u - p falls far enough that the round trip alone is not covered, which is a miss of
  the requirement (see Averaging window).
- Header fills cost one beat a superblock in a raster scan. A window adds one group of eight beats
  a row, the group past the row's right edge that the next-group prefetch fetches.

Averaging window
----------------

The port has only 4.1% margin at 27 bits a pixel, so the figure holds for a surface that keeps to
the average over the superblocks the buffers can hold at one time, not for long bands above it. We
derive that span from the buffer sizes. Each slice holds up to five superblocks at one time, one
draining from a tile buffer, one in decode and three waiting in its header slots. Its 64 words of
payload credit reach about 2.5 superblocks ahead of the decode at the 26-word average, so the
credit, not the slots, sets how far the slice fetches ahead. Requests rotate over the four slices,
so up to 20 consecutive superblocks in request order are in the block at one time.

The payload credit bounds shorter runs as well. A run of superblocks that fetches more than the
port's 28.17 beats a superblock time leaves a backlog at the port, and every burst issued behind it
waits for that backlog. The credit leaves about 59 beats for the wait (see Budget), of which 3 go
to rounding the port's rate down to 28 over 20 superblocks. This matters only when all four
slices take superblocks near 32 words together for about ten requests in a row. Lighter superblocks
ahead of such a run let the slices fetch into it early, so such a surface does not always
lose a cycle.

The throughput figure therefore holds for surfaces and fetch orders in which every 20 consecutive
superblocks in request order fetch at most 20 x 27 = 540 beats, headers included, with two
exceptions. Both are misses of the requirement.

- A run of n consecutive superblocks that fetches more than about 28 n + 56 beats can lose cycles,
  although every 20 of them stay within 540. Bands of eleven requests at 32 words between bands of
  16-word ones lost cycles in one surface of three (7999 pixels per kilocycle, longest gap 130 at
  540 beats in every 20, 139 at 536).
- A 32-word superblock whose sub-blocks are declared far above their content needs its later words
  early (see Budget). The bench's case ``padded`` is a whole-layer raster in which slice 1 takes
  32-word superblocks, raw ones used evenly and front-padded ones in the order raw, raw, padded,
  padded, at 485 beats in every 20. It gives 7962 pixels per kilocycle and a longest gap of 148
  cycles. Runs in which every slice-1 superblock is front-padded also lose cycles (7993 and 140),
  because such a superblock passes its own last words late, in its tail of short sub-blocks, and so
  do pitches 81, 88 and 318. Runs in which every one is raw do not.

The second exception is not a matter of the reservation order. With words freed in buffer order and
each superblock in consecutive slots, superblock n-2 can hold the slot of its word 31 to its last
cycle, while superblock n can need its word 31 within about 8 cycles of its start. That leaves about
136 cycles, less than the memory latency alone.

Start-up
--------

The requirement gives the rate at the links for any surface within the average, and it makes no
allowance for a start. The measured span therefore begins as soon as every link has work from a
flowing command stream, not once the buffers are full. At exactly 27 bits a pixel the port's surplus
is 1.17 beats a superblock, so empty buffers fill by that much a superblock time and no faster, and a
span that waited for full buffers would begin only after thousands of cycles. The block has to reach
full rate from its start.

When requests start to flow, the lookups run up to 20 requests ahead of decode and every slice
reserves its 64 credit words at once. The port then holds about 256 beats of reads, about 290 core
cycles of work, which it clears only at the surplus above. A slice that began a superblock on its
first word would run with no payload in hand through that time, and a single late word would cost
its link a cycle. We avoid that as follows:

- A slice that has run dry waits for all W words of its next superblock before it starts it (see
  Decode slice, section Tile buffers and link), and then holds a superblock of payload in hand. Its
  first beat comes later, by about 65 core cycles for a lone superblock and about 100 when all four
  slices start together in the workload. After an underrun the slice waits in the same way.
- The lookups outrun the next-group prefetch at a start, so the third group is asked for only a few
  cycles before it is needed, and the requests behind it wait one fill round trip. The slices'
  payload credit, not their headers, limits them at that point, so this miss costs no link cycle.

An idle cycle that the command stream causes is not the block's. The testbench starts the slices at
staggered phases by holding the first request of each of slices 1 to 3 until the link before it has
started, so the measured window opens once every link has started a superblock that was requested
after the last of those holds.

Fetch orders at full rate
-------------------------

A header miss blocks lookups for a fill round trip, and payload reads wait for the header. Full rate
needs each request to hit or to find its group already in flight long enough before. These orders
run at full rate:

- raster order over a whole layer, any pitch
- raster order over a window of a layer, with any left edge and any width from 16 superblocks up
  to the pitch

The next row's two groups are asked for one row ahead, and the unused group past each row's right
edge costs 8/w beats a superblock in a window w superblocks wide, against a port margin of 1.17
beats. Review runs held at exactly 27 bits a pixel in every window of 16 superblocks give 8000, 7999
and 8000 pixels per kilocycle (longest gaps 128, 129 and 128) for windows 12, 16 and 240 wide. Their
payload reaches 548 beats in some windows of 20, and the narrow windows add their unused groups, so
they lie just outside the averaging window. The 16-wide one loses one cycle at a row start, where
the next row's two groups and the unused group pass the port together (design review, cases V2 and
V3). A change of layer, a configuration packet or the first request after a reset costs one miss.

Workload
--------

The testbench's workload run measures the figures:

- ``pixels_per_kcycle``: pixels on all four links in a window of 16,384 core cycles, times 1000,
  divided by the window length, at least 8000. The window opens once every link has started a
  superblock requested after the testbench's last hold in the command stream (see Start-up).
- ``superblock_cycles``: the longest gap between first beats of consecutive superblocks on one link
  in that window, at most 128

No link may therefore idle a cycle in the window. Because a change of layer costs a miss, the
measured window stays in one layer. The workload has 1020 requests in two windowed layers:

===================  =====  ===========  =====  ====================  ========
order                layer  format       pitch  window (superblocks)  first
===================  =====  ===========  =====  ====================  ========
first, measured      1      RGB101010A2  256    240 x 3               x 8, y 1
second               0      RGBA8888     120    60 x 5                x 30, y 3
===================  =====  ===========  =====  ====================  ========

The wide window comes first and covers the measured window, so both formats are in the run but
only RGB101010A2 is measured. The workload mixes all modes, includes sub-blocks at the widest
residuals, starts the slices at staggered phases, alternates 32- and 20-word superblocks through
part of the wide window and uses a memory latency of 128 fabric cycles. Inside the window it keeps
to the full-rate orders and to the averaging window above (26.7 bits a pixel on average), keeps
the compositor ready and sends no configuration packet. The run gives ``pixels_per_kcycle`` 8000
and ``superblock_cycles`` 128.

A second measured run, case ``exact27``, keeps the surface at the limit itself. It holds the wide
window alone (720 requests, same layer, pitch and first superblock) at exactly 27 bits a pixel in
every window of 16 superblocks, with W repeating the per-slice balanced round of 16 (32, 20, 28, 24,
22, 30, 26, 28, 25, 27, 32, 20, 25, 27, 18, 32), unclamped. Some windows of 20 then reach 548 beats.
The bench has at most twelve runs, so the random case's 386 requests follow the measured part in
the same run and are checked for their data only. The run gives ``pixels_per_kcycle`` 8000 and
``superblock_cycles`` 128 (design review, case V3).

PIXELS_PER_CYCLE
----------------

``PIXELS_PER_CYCLE`` in ``fbd_pkg`` sets the width of the aligner, unpack and reconstruction. It is
2. At 1 the throughput halves. At 3 the tile buffers would need a 96-bit write that a 128x64 buffer
cannot take, so 3 is no candidate with these memories.


Memories
========

=====================  =====  ===========  ============================================
macro                  count  partition    use
=====================  =====  ===========  ============================================
``fakeram7_64x28``     2      header unit  tags, one way each
``fakeram7_64x256``    2      header unit  headers, one way each
``fakeram7_64x256``    4      slices       payload buffer, one a slice
``fakeram7_128x64``    8      slices       decoded-tile buffers, two a slice, ping-pong
``fakeregfile_64x64``  4      top          return buffer, 64 bits of each beat
=====================  =====  ===========  ============================================

The sizes follow from the format. The payload buffer's 64 words hold two superblocks of the
largest payload, 32 words. A tile buffer's 128 words of 64 bits hold the 256 pixels of one
superblock. Each tag and header SRAM holds one way of the 64 sets.

Each macro sits behind a wrapper (``fbd_sram_64x28``, ``fbd_sram_64x256``, ``fbd_sram_128x64``,
``fbd_regfile_64x64``) and has our own simulation model, because the kit ships an empty stub for the
fakeram7 sizes and a wrong-ported model for the regfile. The fakeram Liberty is typical only, so
any timing figure on an SRAM path is an estimate and carries a 10% derate.


Partition interfaces
====================

Each partition port sits on a register within about 20 um of its pin. Partition outputs come
straight from a register, and inputs go into a register within a few gates. The slice takes its
return-bus inputs (``ret_valid``, ``ret_error``, ``ret_data``) straight into a port register. The
256 data bits of that register are not clock gated, because the only enable, ``ret_valid``, itself
arrives late from the port.

The partition constraints give 70% of the core period outside the partition and 30% (about 280 ps)
inside. The top pipelines any route that cannot make it in one cycle. For hold, every functional
input arrives no earlier than 10% of the core period (94 ps) after the clock, which the top
provides by a register and its wiring, or for ``pix_ready``, which comes from the block's port
through the reset gate, by hold padding that the top's sign-off checks. Reset and scan inputs have
no floor. A return-bus bit reaches the payload buffer's data pins only from the slice's port
register, so in the slice the floor is not needed to give those pins a window between setup at SS
and the SRAM's hold time at FF.

Each flow between partitions is paced by credits, one credit back for each entry freed.

===============  ===============  =================  ========================  ===========
flow             from, to         credit signal      credits at reset          holder
===============  ===============  =================  ========================  ===========
lookups          top, header      ``lkp_credit``     4 (LOOKUP_SLOTS)          top
header messages  header, slice k  ``hdr_credit[k]``  4 a slice (HEADER_SLOTS)  header unit
payload words    header, slice k  ``word_free[k]``   64 a slice                header unit
fill reads       header, top      ``fill_credit``    2 (READ_SLOTS)            header unit
payload reads    header, top      ``pay_credit[k]``  2 a slice (READ_SLOTS)    header unit
header beats     top, header      ``ret_credit``     2 (FILL_SLOTS)            top
===============  ===============  =================  ========================  ===========

The top registers the header messages once (the repeater at edge 8), and registers ``hdr_credit``
and ``word_free`` once on their way to the header unit. ``invalidate`` is a one-cycle pulse. The
pixel links pass from the slices to the top's ports with no logic other than the reset gating of
``pixk_valid`` and ``pixk_ready``.

The slice's ports:

==============  =====  =========  =================================================
port            width  direction  meaning
==============  =====  =========  =================================================
``clk``         1      in         ``clk_core``
``rst_n``       1      in         synchronous reset from the top's reset tree
``scan_en``     1      in         scan enable
``scan_in``     4      in         scan chain inputs
``scan_out``    4      out        scan chain outputs
``ret_valid``   1      in         payload beat for this slice, in reservation order
``ret_data``    256    in         return bus data
``ret_error``   1      in         beat error
``hdr_valid``   1      in         header message valid
``hdr_msg``     304    in         header message (``header_msg_t``)
``hdr_credit``  1      out        one header slot freed
``word_free``   1      out        one payload word freed
``pix_valid``   1      out        link beat valid
``pix_ready``   1      in         link ready
``pix_data``    64     out        two pixels
``pix_tag``     16     out        request tag
``pix_last``    1      out        beat 127
``pix_error``   1      out        superblock flagged, on beat 127
==============  =====  =========  =================================================

The header unit's ports:

==================  ======  =========  ====================================================
port                width   direction  meaning
==================  ======  =========  ====================================================
``clk``             1       in         ``clk_core``
``rst_n``           1       in         synchronous reset from the top's reset tree
``scan_en``         1       in         scan enable
``scan_in``         4       in         scan chain inputs
``scan_out``        4       out        scan chain outputs
``lkp_valid``       1       in         lookup request valid
``lkp_req``         205     in         lookup request (``lookup_t``)
``lkp_credit``      1       out        one lookup slot freed
``invalidate``      1       in         drop every line, cancel outstanding fills
``fill_valid``      1       out        header fill request
``fill_read``       32      out        group address, byte address bits [39:8]
``fill_credit``     1       in         one fill request granted
``pay_valid``       4       out        payload read request, one a slice
``pay_read``        4 x 36  out        first word address (35 bits) and pair bit
``pay_credit``      4       in         one payload request granted, one a slice
``ret_valid``       1       in         header fill beat, in fill issue order
``ret_data``        256     in         return bus data
``ret_error``       1       in         beat error
``ret_credit``      1       out        one fill-buffer entry freed
``hdr_west_valid``  2       out        header message valid for slices 0 and 1
``hdr_west_msg``    304     out        header message, west group
``hdr_east_valid``  2       out        header message valid for slices 2 and 3
``hdr_east_msg``    304     out        header message, east group
``hdr_credit``      4       in         header slot freed in slice k, registered in the top
``word_free``       4       in         payload word freed in slice k, registered in the top
==================  ======  =========  ====================================================


Clocks
======

==============  ===========  ==================================================
clock           period       use
==============  ===========  ==================================================
``clk_core``    943.4 ps     command stream, all partitions, return bus, links
``clk_fabric``  1071.8 ps    AXI reader and the fabric side of both crossings
shift mode      10 ns, both  scan shift on the same two ports
==============  ===========  ==================================================

The two functional clocks are asynchronous. Timing holds at SS, 0.63 V, 100 C with 5% OCV, and
hold also at FF. Uncertainty is 30 ps for setup and 8 ps for hold.

``clk_core`` enters at the west edge and runs along the top band to each partition's clock pin. The
tree is balanced so that the flat skew between partitions stays within 30 ps. SRAM clock pins are
clocked 40 to 60 ps ahead of the registers that drive them, which removes most hold buffers on the
500-pin macros. This advance rests on the typical-only SRAM Liberty and is an estimate, to be
checked on the routed tree. SRAM read data is registered directly, except for the header unit's
tag compare and way select in the output cycle. ``clk_fabric`` stays in the top
band, around the AXI reader and the return buffer's write side.


Resets
======

Structure
---------

Each domain has one reset port with asynchronous assertion, ``rst_core_n`` and ``rst_fabric_n``.
Each goes through a three-flop synchronizer (``fbd_reset_sync``) and then through a two-register
tree to the synchronous ``rst_n`` of each partition and of the top's own logic. Registers use
synchronous reset, because no ASAP7 scan flop has an asynchronous one.

Both sides of each crossing FIFO (the return buffer and the read request FIFO) are reset when
either reset asserts. Each side takes its own synchronized reset ANDed with the other domain's
reset synchronized into its clock, four ``fbd_reset_sync`` in all. The pointers therefore always
restart together.

The tree's last register is repeated for each partition (``fbd_reset_leaf``, one module a copy so
that synthesis keeps each), and placed at the partition's reset pin.

The top gates its port handshakes with the synchronizer outputs, so that no port accepts a
transfer while the logic behind it is in reset. The command port is the exception to the fabric
reset, because the logic behind it keeps running: the fabric reset reaches ``cmd_ready`` only
through the fabric-lost state and the ``cmd_ready`` register, so the port changes at ``clk_core``
edges alone. Each pixel link takes a register of its own at its
pins (``fbd_reset_leaf`` with asynchronous clear from ``rst_core_n``), loaded from the core
synchronizer: it drops with the reset port and opens one cycle after the synchronizer, still a
cycle before the slices leave reset.

===============================  ==============================================================
handshake                        ANDed with
===============================  ==============================================================
``cmd_ready``                    core reset synchronizer
``pixk_valid``, ``pixk_ready``   link k's copy of the core reset synchronizer
``axi_arvalid``, ``axi_rready``  fabric reset synchronizer
===============================  ==============================================================

The port behaviour is tabled in the interface description, section Reset.

Core reset alone
----------------

``rst_core_n`` alone resets the whole core side, partitions included. The links stop, accepted
superblocks are lost and the layer registers return to zero. The fabric side sees the core reset
through its synchronizer and tree, and then:

- resets its side of both crossing FIFOs, so the read requests still queued are dropped unissued
- enters a discard state in which it issues no new read, holds ``axi_rready`` high and drops every
  beat, until its count of outstanding beats is 0 and no read is held on AR
- keeps a read already presented on AR valid until it is accepted, as AXI requires

Reads can still issue in the fabric cycles before the reset reaches the fabric side (see the
interface description, section Reset). They are counted like any other and drained. When the
discard state ends the fabric side raises ``fabric_ready``, which reaches the core side through a
synchronizer, and ``cmd_ready`` waits for it.

Fabric reset alone
------------------

``rst_fabric_n`` alone resets the fabric side and the AXI port, and all outstanding reads are lost.
The core side keeps running with its configuration. When it sees the fabric reset it enters the
fabric-lost state:

- ``cmd_ready`` goes low at the next ``clk_core`` edge, the third after the assertion (the fourth
  when the assertion falls in the setup window of the first). Beats accepted before then belong to
  the state like any other accepted superblock or packet.
- Every burst in the destination list, and every read granted while the state lasts, is completed
  on the return bus with zero data and the error bit set, under the 2-in-4 and header-credit rules.
  Granted reads go into the destination list only. Beats already in the return buffer are dropped
  with it, because both sides of the buffer reset.
- Each accepted superblock therefore ends on its link with all 128 beats and its tag. It is flagged
  if any of its beats was completed this way.
- The state ends only when the fabric side is out of reset, the read queues and the destination
  list are empty and no accepted superblock is still pending on its link. Reads granted after the
  fabric side returns, but before every earlier superblock has finished, are therefore also
  completed as errors.
- The top pulses ``invalidate`` when the state begins and again when it ends. The first cancels the
  fills outstanding at the reset. The second clears the prefetch tracking and fill table entries
  left from the lost state, so the header unit restarts as after a configuration write.
- ``cmd_ready`` rises once the state has ended, ``fabric_ready`` has been seen and both crossing
  FIFOs are empty.

Both resets
-----------

Both resets together reset everything. They may be released in either order. If the core side
leaves reset first, it sees the fabric reset and keeps ``cmd_ready`` low as above. If the fabric side
leaves first, it sees the core reset and issues nothing.

Minimum length
--------------

A reset must stay asserted for at least 16 cycles of the slower clock (``clk_fabric`` at the rated
frequencies, 17.2 ns). All registers, pointer copies and handshakes reach their reset state while
the port is still asserted, so the state at release does not depend on the release order. The
longest chain that must settle is a crossing pointer:

- The sending side's registers reset within 4 edges of its clock. The synchronizer asserts at once,
  the two tree registers take 2 edges, a clock gate opened by the reset passes the next edge, and
  the synchronous reset takes 1.
- The receiving side's two-flop pointer synchronizers have no reset. They show the new zero pointer
  after 2 edges of the receiving clock, plus 1 for a sample taken during the change, 3 edges.
- That is 7 cycles of the slower clock in all, and 16 cycles give more than twice that.

The release adds 3 synchronizer and 2 tree edges in each domain, which we do not count on.

In shift mode both resets are held inactive (high).


Crossings
=========

The only signals that cross between ``clk_fabric`` and ``clk_core`` are:

========================================  ============  =================================================
signal                                    direction     scheme
========================================  ============  =================================================
return buffer write pointer (7-bit Gray)  fabric, core  two-flop ``fbd_sync``
return buffer read pointer (7-bit Gray)   core, fabric  two-flop ``fbd_sync``
return buffer data (regfile)              fabric, core  read only after the synchronized write pointer
                                                        shows it
return buffer error column (flops)        fabric, core  same as the data
read request FIFO pointers (Gray)         both ways     two-flop ``fbd_sync``
read request FIFO entries (flops)         core, fabric  read only after the synchronized write pointer
                                                        shows it
each port reset into the other domain     both ways     ``fbd_reset_sync``, asynchronous assertion
``fabric_ready``, fabric side up and      fabric, core  two-flop ``fbd_sync``
drained (level)
========================================  ============  =================================================

Each path has a bound by ``set_max_delay -ignore_clock_latency`` of one core period (943 ps), so a
Gray pointer's bits arrive within one period of the receiving clock and an entry is stable before
its pointer can show it. No crossing FIFO pointer is clock gated.


Scan
====

The design has full scan with 26 chains, by clock and level:

========  ==============  =============
chains    clock           logic
========  ==============  =============
0 to 3    ``clk_core``    ``u_slice0``
4 to 7    ``clk_core``    ``u_slice1``
8 to 11   ``clk_core``    ``u_header``
12 to 15  ``clk_core``    ``u_slice2``
16 to 19  ``clk_core``    ``u_slice3``
20 to 23  ``clk_core``    top own logic
24 to 25  ``clk_fabric``  top own logic
========  ==============  =============

Flops are swapped for ``SDFHx*`` cells and stitched by location by our own scripts, after placement.
No chain mixes clocks, and no lockup latches are needed. The reset synchronizer flops are left
out of the chains. In the RTL the partitions' ``scan_in`` inputs are unused and their ``scan_out``
outputs tied to 0, and the top passes the partition chains straight through to its ports.

In shift mode ``scan_en`` is 1, both clocks run at 100 MHz on their own ports, and the resets are
held inactive.


Clock gating
============

Clock gates are instantiated in the RTL through ``fbd_clock_gate`` (ASAP7 ``ICGx1``, test enable on
``scan_en``) on the aligner window, the pipeline stages and the queue registers.

Every gate's enable is ORed with every reset that its registers receive, the other domain's
synchronized reset included. A gate is therefore open whenever a reset of its registers is asserted,
and the synchronous reset reaches the registers behind it (design review, case R11). The crossing
FIFO pointers are never gated. Without both rules an idle crossing FIFO, with its core-side gate
closed, would keep its read pointer through a fabric reset while the write pointer returned to 0,
and would deliver old entries after release (design review, case S3).


Power
=====

Partitions have M1 and M2 rails with M5 and M6 straps, and their M6 straps are the supply pins. The
top adds M7 straps over the partitions and an M8 and M9 mesh fed by bumps on a 40 um pitch for each
rail, each bump on a crossing of its own rail's M8 and M9 straps. Each return-buffer register file,
whose supply pins are M4 rows, gets M5 and M7 straps of its own over it.

The static IR drop limit is 3% a rail. The drops of the two levels add, so we share the limit out:

- 2% for the top, from the bumps through M9, M8 and M7 to each partition's M6 supply pins, because
  the top carries the whole block's current over the longest distance
- 1% inside each partition, from its M6 supply pins to its cells, over short distances in a small
  outline

For this analysis each macro draws a fixed power: 5 mW per 64x256, 2 mW per 128x64 and per 64x64,
and 1 mW per 64x28. A slice's macros draw 9 mW, the header unit's 12 mW and the top's return buffer
8 mW, 56 mW for the block. The logic's share comes from the workload's activity.


Floorplan
=========

Outline
-------

The block is a strip of 870 x 136 um (6.4:1) between the display DMA to the north and the
compositor to the south, both already placed. The five partitions stand in a row under a 40 um top
band, with slices 0 and 1 west of the header unit and slices 2 and 3 east of it. The top's floorplan
script derives every coordinate from the partitions' abstract sizes.

===========  ==========  =========  ===============================================
region       x (um)      y (um)     content
===========  ==========  =========  ===============================================
slice 0      4 to 172    3 to 95    ``u_slice0``
slice 1      178 to 346  3 to 95    ``u_slice1``
header unit  352 to 518  3 to 95    ``u_header``
slice 2      524 to 692  3 to 95    ``u_slice2``
slice 3      698 to 866  3 to 95    ``u_slice3``
top band     0 to 870    95 to 135  command decoder, arbiter, AXI reader, return
                                    buffer, return bus and header-message registers
===========  ==========  =========  ===============================================

The width is 4 + 4 x 168 + 166 + 4 x 6 + 4 = 870 um and the height 3 + 92 + 40 + 1 = 136 um, so
the block covers 118,320 um2. This outline is fixed at RTL freeze.

Partition size
--------------

The plan sized the partitions from estimates. Synthesis gave 32,707 cells for the slice and 25,041
for the header unit, and the plan's 141 x 76 um outlines placed them at 62.5% and 69.4%. The
outlines are therefore sized from the routed areas at the utilization targets. Utilization means
cells, taps and macros over the partition's core, on the routed database, and the clock tree and
hold repair add about 3 to 5% of the standard-cell area, so placement aims about 1.5 points under
the target.

=====================  ============  ============  ================================
item                   slice         header unit   source
=====================  ============  ============  ================================
cells after synthesis  32,707        25,041        synthesis record
routed area            6,917 um2     7,706 um2     cells, taps and macros, routed
macros                 1 x 64x256,   2 x 64x256,   33.25 x 46.8, 16.72 x 21.6,
                       2 x 128x64    2 x 64x28     14.63 x 6.0 um
target utilization     46%           52%           requirements
core needed            15,037 um2    14,819 um2    routed area over target
outline                168 x 92 um   166 x 92 um   die; core 167.1 x 90.2 and
                                                   165.1 x 90.2 um
routed utilization     45.5%         51.6%         repaired database
=====================  ============  ============  ================================

The core is inset so that it holds a whole number of sites (0.054 um) and rows (0.27 um), with a
north margin that keeps the M5 pins clear of the core's M5 straps. Taps are placed every 25 um along
each row with an end cap at each row end and at each macro edge; they are counted in the routed
area (design review, case R12).

Channels
--------

Channels between partitions are 6 um, within the 10 um limit. They hold no logic. The top routes
east-west only in the band, on M2, M4 and M6, because its M7 over the partitions runs north-south.

Top band
--------

The four return-buffer regfiles (8.36 x 28 um each) stand side by side at the band's centre, above
the header unit, in two mirrored pairs whose pin edges face a shared access channel. They block M1
to M4 over 28 um of the band's height. The band is 40 um tall to keep 12 um of M2 and M4 beside
them, 333 M2 and 250 M4 tracks, for the control nets that pass beside the column.

Only the return bus crosses the column, on M6. It needs 262 nets (256 data, five valids and the
error bit) against 625 M6 tracks over the 40 um band, which leaves room for the band's M6 power.
The header messages, about 600 nets, do not cross it (design review, case R8).

Pins
----

- Partitions take the return bus, lookup, read, credit, clock and scan ports on their north edge, on
  M5.
- The header unit drives its header messages from two pin groups, at its north-west corner for
  slices 0 and 1 and at its north-east corner for slices 2 and 3, so that they stay clear of
  the regfile column.
- Slices take their pixel link on the south edge, right above the block's south pins for that
  link.
- The block's AXI and command pins sit in the middle of its north edge, above the return buffer.
  Clocks, resets and scan enter on the west edge.

The header unit's north edge is the fullest, with 1,284 pins against about 3,460 M5 tracks on
166 um, one pin in every 2.7 tracks. A slice's north edge has 576 pins.

Slice
-----

- The payload buffer sits in the north-east corner, R0, pins facing west. A 6 um band in front of
  its pin column holds placement to 30% density for the pin escapes.
- The aligner and crossbar fill the middle.
- The two tile buffers stand at the west edge, mirrored (MY) so that their pins face east.
  Reconstruction sits right beside their write pins, and the link logic toward the south-west pins.

Header unit
-----------

- The two header SRAMs stand at the west and east edges with their pins facing the middle (MY at
  the west, R0 at the east).
- The two tag SRAMs stand near the centre of the north side, mirrored so that their pins face each
  other across the compare logic.
- The compare, select and parser logic lies between them.

Layers
------

Partitions route signals on M2 to M6, and the top up to M7. M8 and M9 carry only power.


Vt policy
=========

Flops and clock buffers are LVT. SLVT is used by timing repair only, on at most 28% of cells,
which our own script counts on the routed database.


ECO preparation
===============

The ECO revision gives sub-block mode 11 the meaning set out under Format, section Mode 11 in the
ECO revision. The base revision ships without it, and both revisions are delivered.

The change touches only the slice, in three places:

- Mode decode (``u_request.u_mode``) passes mode 11 on with both its raw and its plane control set,
  a pair that no other mode gives, and limits the raw-size check to mode 10. The pair passes the
  request and leading-field stage registers as they are.
- Field decode takes the pair as a plane sub-block with midpoint and keeps a midpoint bit in each
  of its two context slots, the revision's two new flops (``u_field_decode.g_ctx[0].midpoint_q``
  and ``u_field_decode.g_ctx[1].midpoint_q``).
- Dequantization (``u_dequant``) ORs ``(1 << q) >> 1`` into bits 10 to 0 of each of its eight
  shifted and limited residuals, in front of its stage register ``deq_residual``, about 100 gates
  with the decoder of q.

The last reconstruction stage (``u_recon_final``), beside the tile buffers' write pins, is not
changed. It sees only the sum of plane term and residual, so the midpoint there would take an adder
a channel and q carried two more stages. The header unit needs no change, because offsets and W
come from the declared sizes only.

We prepare the ECO from the first floorplan:

- Synthesis keeps ``u_request``, ``u_field_decode`` and ``u_dequant`` as their own hierarchy, so
  the ECO script finds their cells and nets by name. Mode decode is small and is flattened into
  ``u_request``.
- A 10 um band in front of the tile buffers' pin edges, over the height of both (88.6 um, 886 um2),
  holds placement to 40% density, so more than half of it stays free against about 13 um2 for the
  ECO's cells, and new cells fit without moving more than 2% of the slice's instances. In the
  routed slice the dequantization stage lies beside the band and east of it.
- The ECO script places the two new flops on an existing clock leaf and splices them into the
  nearest scan chain.
- The ECO RTL is a patch applied to a copy, and the ECO is a script on the routed slice, proved
  equivalent to the changed RTL and signed off again in all four placements. The outlines, pins,
  macros, clock tree, header unit and top stay frozen.
