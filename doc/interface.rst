===================
Alioth-PA interface
===================

Alioth-PA takes shaded vertices and index words from four shader clusters,
forms and culls primitives in four slices, and writes per-tile lists of the
surviving primitives to memory over a 128-bit AXI4 write master. Software
controls it through a small register port. This document gives everything that
can be seen at the ports of the block ``alioth_pa`` and of its slice
``pa_slice``, fully enough to verify either of them. The structure behind it
is described in *Alioth-PA plan*.

Every transfer on a valid/ready pair happens in a cycle in which both are
high, except on the two slice-to-top buses, which follow the grant rule in
section Slice buses. All records are little-endian, so byte *k* of a record
is at its address plus *k*.


Ports
=====

Block ports
-----------

*I* stands for the slice number, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 14 51

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, with the AXI drain
   * - ``por_n``
     - in
     - 1
     - asynchronous
     - power-on reset of the core, active low, without the AXI drain
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - register-domain reset, active low
   * - ``test_clk``
     - in
     - 1
     -
     - test clock, 400 MHz, drives the shift-clock divider
   * - ``vtxI_valid``
     - in
     - 1
     - ``clk``
     - vertex write valid
   * - ``vtxI_ready``
     - out
     - 1
     - ``clk``
     - vertex write ready
   * - ``vtxI_data``
     - in
     - 256
     - ``clk``
     - vertex word
   * - ``vtxI_last``
     - in
     - 1
     - ``clk``
     - last vertex of the batch
   * - ``idxI_valid``
     - in
     - 1
     - ``clk``
     - index word valid
   * - ``idxI_ready``
     - out
     - 1
     - ``clk``
     - index word ready
   * - ``idxI_data``
     - in
     - 32
     - ``clk``
     - index word
   * - ``axi_awvalid``
     - out
     - 1
     - ``clk``
     - write address valid
   * - ``axi_awready``
     - in
     - 1
     - ``clk``
     - write address ready
   * - ``axi_awaddr``
     - out
     - 32
     - ``clk``
     - burst start address, bits 3 to 0 always zero
   * - ``axi_awlen``
     - out
     - 8
     - ``clk``
     - beats less one, bits 7 to 4 always zero
   * - ``axi_wvalid``
     - out
     - 1
     - ``clk``
     - write data valid
   * - ``axi_wready``
     - in
     - 1
     - ``clk``
     - write data ready
   * - ``axi_wdata``
     - out
     - 128
     - ``clk``
     - write data
   * - ``axi_wstrb``
     - out
     - 16
     - ``clk``
     - byte strobes
   * - ``axi_wlast``
     - out
     - 1
     - ``clk``
     - last beat of the burst
   * - ``axi_bvalid``
     - in
     - 1
     - ``clk``
     - write response valid
   * - ``axi_bready``
     - out
     - 1
     - ``clk``
     - write response ready
   * - ``axi_bresp``
     - in
     - 2
     - ``clk``
     - write response
   * - ``csr_req``
     - in
     - 1
     - ``reg_clk``
     - register request
   * - ``csr_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 8
     - ``reg_clk``
     - byte address
   * - ``csr_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``csr_ack`` is high after a read
   * - ``scan_in``
     - in
     - 4
     - ``shift_clk0``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - ``shift_clk3``
     - scan chain outputs
   * - ``scan_en``
     - in
     - 1
     - static
     - shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, selects the shift clocks and bypasses the reset
       synchronizers

The AXI master uses one ID and has no ID ports. AWSIZE is always 16 bytes
and AWBURST always INCR, so the integrator ties them and the remaining AXI4
write signals. Each ``vtxI_*`` and ``idxI_*`` port is wired straight to the
``vtx_*`` or ``idx_*`` port of slice *I*.

Slice ports
-----------

Every slice port is registered at the boundary. Each input goes straight into
a flop and each output comes straight from one, except ``clk`` and the static
``scan_en`` and ``scan_mode``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - ``clk`` in func, the slice's own shift phase in shift and capture
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset from the top, already synchronized
   * - ``vtx_valid``, ``vtx_ready``, ``vtx_data``, ``vtx_last``
     - in, out, in, in
     - 1, 1, 256, 1
     - vertex write, as at the block
   * - ``idx_valid``, ``idx_ready``, ``idx_data``
     - in, out, in
     - 1, 1, 32
     - index stream, as at the block
   * - ``prim_valid``, ``prim_ready``, ``prim_data``
     - out, in, out
     - 1, 1, 160
     - primitives to the top, under the grant rule
   * - ``pos_valid``, ``pos_ready``, ``pos_data``, ``pos_last``
     - out, in, out, out
     - 1, 1, 64, 1
     - position records to the top, under the grant rule
   * - ``cfg_cull_back``
     - in
     - 1
     - cull back-facing triangles
   * - ``cfg_front_ccw``
     - in
     - 1
     - 1 when a positive area (counter-clockwise) is front-facing, 0 when a
       negative area (clockwise) is
   * - ``cfg_tile_shift``
     - in
     - 2
     - tile size of 8 << ``cfg_tile_shift`` pixels (8, 16, 32 or 64)
   * - ``status_idle``
     - out
     - 1
     - 1 while the slice holds no vertex, index word, primitive or
       position record
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - as at the block

The ``cfg_*`` inputs change only while the whole block is idle.


Vertex write
============

A batch is 1 to 64 vertices written in slot order, so the slot of a vertex is
its position within the batch (0 to 63). ``vtx_last`` marks the batch's last
vertex. Every batch has at least one vertex and at least one index word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - clip *x*, IEEE FP32
   * - 63:32
     - clip *y*, FP32
   * - 95:64
     - clip *z*, FP32
   * - 127:96
     - clip *w*, FP32
   * - 143:128
     - screen *x*, unsigned 12.4 fixed point (pixels times 16)
   * - 159:144
     - screen *y*, unsigned 12.4 fixed point
   * - 183:160
     - screen depth, unsigned 24 bits
   * - 191:184
     - vertex flags, carried to the position record and not interpreted
   * - 255:192
     - reserved, must be zero, not stored

The position record of a vertex is bits 191 to 128 of its word. The slice
sends one record on its ``pos`` port for each vertex it accepts, in write
order, with ``pos_last`` set on the batch's last vertex.

A slice holds two batch buffers. One loads while the other is read by the
index words of the previous batch. When a batch's last vertex is accepted in
cycle *t* while the other buffer's batch is still being assembled,
``vtx_ready`` is low from *t* + 2 until that buffer is free. ``vtx_ready``
also falls when the position queue fills. A vertex accepted in *t* + 1, or in
the cycle that the queue fills, waits in the slice's input register and is
never lost. The batch builder may count a buffer as free 10 cycles after the
later of the acceptance of its batch's last index word and its batch's last
vertex write, and the slice has released it by then.


Index stream
============

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - slot *a*
   * - 11:6
     - slot *b*
   * - 17:12
     - slot *c*
   * - 19:18
     - topology: 0 list, 1 strip, 2 fan, 3 reserved and treated as a list
   * - 21:20
     - primitive type: 0 point, 1 line, 2 triangle, 3 reserved and treated
       as a triangle
   * - 22
     - restart, this word's vertex begins a new strip or fan (strip and fan
       only)
   * - 23
     - batch end, set on exactly the last index word of every batch
   * - 31:24
     - reserved, zero, ignored

The index words of a batch are accepted once the batch's last vertex is
written and the slice's previous batch has ended. Words presented earlier wait
with ``idx_ready`` low, except the word after a batch-end word, which may be
accepted before its batch is loaded and is then held in the slice. A slot
beyond the batch's vertex count reads whatever its slot holds, which is
undefined and not checked.

Topologies
----------

A list word makes one primitive. A point uses slot *a*, a line slots *a* and
*b*, and a triangle slots *a*, *b* and *c*. A list word neither reads nor
changes the strip history.

Strips and fans take one word per vertex, in slot *a*. The slice keeps a
history *h* of the slots of the strip and fan words since the start of the
batch or the last restart. A word with the restart bit clears the history
before its own slot is added, so its vertex becomes *h*\ [0]. Each strip or
fan word adds its slot and then forms a primitive from the history by its own
type and topology.

.. list-table::
   :header-rows: 1

   * - Type and topology
     - Primitive formed when the history holds *n* slots
   * - point, strip or fan
     - a point at the new slot, for every *n*
   * - line, strip or fan
     - for *n* >= 2, line *k* = *n* - 2 is (*h*\ [*k*], *h*\ [*k* + 1])
   * - triangle, strip
     - for *n* >= 3, triangle *k* = *n* - 3 is (*h*\ [*k*], *h*\ [*k* + 1],
       *h*\ [*k* + 2]) for even *k* and (*h*\ [*k* + 1], *h*\ [*k*],
       *h*\ [*k* + 2]) for odd *k*
   * - triangle, fan
     - for *n* >= 3, triangle *k* = *n* - 3 is (*h*\ [0], *h*\ [*k* + 1],
       *h*\ [*k* + 2])

A word that completes no primitive, such as the first two words of a triangle
strip, produces nothing unless it is the batch-end word. The listed order is
the primitive's vertex order 0, 1, 2 in every later step.

Batch end
---------

The batch-end word yields its primitive, if it survives, with the batch-end
flag set. If that word yields no surviving primitive, because its primitive
is culled or because it completes none, the slice sends a null primitive that
carries only the batch-end flag. Every batch therefore ends with exactly one
primitive whose batch-end flag is set. A null primitive follows, for example,
a batch that holds one triangle strip of two vertices, or a strip whose
restart comes before its last two vertices.


Slice buses
===========

The ``prim`` and ``pos`` buses from a slice to the top are registered on both
sides, and use a ready that grants ahead:

* A word is transferred in every cycle in which valid is high. Ready is not
  part of the transfer.
* The slice may raise valid in cycle *t* only if ready was high in cycle
  *t* - 2.
* The top keeps ready high only while it can take every word that such grants
  allow.

The top keeps a 4-entry FIFO below each slice for ``prim`` and a small buffer
for ``pos``.

``pos_data`` is the position record of a vertex the slice has accepted, and
``pos_last`` is set with the record of a batch's last vertex. Records leave
in write order.

.. list-table:: ``prim_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - type: 0 point, 1 line, 2 triangle, 3 null
   * - 2
     - batch end
   * - 3
     - clip, a vertex has *w* <= 0
   * - 4
     - negative area, set for a triangle whose signed area is below zero
       and not clip-flagged, else 0
   * - 7:5
     - zero
   * - 13:8
     - slot of vertex 0
   * - 19:14
     - slot of vertex 1, 0 for points
   * - 25:20
     - slot of vertex 2, 0 for points and lines
   * - 30:26
     - tile *x0*
   * - 35:31
     - tile *y0*
   * - 40:36
     - tile *x1*
   * - 45:41
     - tile *y1*
   * - 47:46
     - zero
   * - 63:48
     - screen *x* of vertex 0
   * - 79:64
     - screen *y* of vertex 0
   * - 95:80
     - screen *x* of vertex 1, 0 for points
   * - 111:96
     - screen *y* of vertex 1, 0 for points
   * - 127:112
     - screen *x* of vertex 2, 0 for points and lines
   * - 143:128
     - screen *y* of vertex 2, 0 for points and lines
   * - 159:144
     - zero

A null primitive has type 3, the batch-end bit set and every other bit zero.
Slots and screen positions are in primitive order, after the strip and fan
ordering.

Latency
-------

An index word accepted in cycle 0 yields its primitive on the ``prim`` port in
cycle 8 when nothing is ahead of it and the port is ready, and in cycle 10 at
the latest whenever ``prim_ready`` stays high from cycle 0 on, however long
the slice has waited before. The cache is read exactly two cycles after the
index word is accepted. An index word that arrives before its batch's vertices
are all written is held. Its cache read comes two cycles after the batch's
last vertex write, and its bound counts from the later of its acceptance and
that write. ``idx_ready`` is held low while the primitives ahead of the next
word would break this bound. While a batch is being assembled and
``prim_ready`` stays high, the slice accepts one index word per cycle.


Assembler arithmetic
====================

The model and the RTL agree bit for bit on the rules below.

FP32 values are compared by their key, a 32-bit signed integer:
key(*f*) = *f*\ [30:0] when *f*\ [31] is 0, and -*f*\ [30:0] when it is 1. So
-0 equals +0, every non-NaN value is ordered, and NaN patterns are ordered by
the same rule with no special case.

.. list-table:: Outcode bits of a vertex
   :header-rows: 1

   * - Bit
     - Set when
   * - left
     - key(*x*) < -key(*w*)
   * - right
     - key(*x*) > key(*w*)
   * - bottom
     - key(*y*) < -key(*w*)
   * - top
     - key(*y*) > key(*w*)
   * - near
     - key(*z*) < 0
   * - far
     - key(*z*) > key(*w*)

A vertex is a clip vertex when key(*w*) <= 0. For each primitive of *n* = 1,
2 or 3 vertices the slice applies these steps in order:

#. Outcode cull, for every type. The primitive is culled when some outcode bit
   is set in all *n* vertices.
#. Clip. If any vertex is a clip vertex, the primitive is not culled further.
   Its clip flag is 1, its tile range is the whole grid (0, 0, 31, 31) and its
   negative-area flag is 0.
#. Area, for triangles only. With screen positions (*sx0*, *sy0*),
   (*sx1*, *sy1*) and (*sx2*, *sy2*) in primitive order, area2 =
   (*sx1* - *sx0*)(*sy2* - *sy0*) - (*sy1* - *sy0*)(*sx2* - *sx0*), signed and
   exact (34-bit two's complement holds it). A triangle with
   area2 = 0 is culled. It is front-facing when area2 > 0 if
   ``cfg_front_ccw`` is 1, and when area2 < 0 if it is 0. A back-facing
   triangle is culled when ``cfg_cull_back`` is 1. The negative-area flag is
   1 when area2 < 0.
#. Tile range, for primitives that are not clip-flagged. For each vertex,
   *tx* = min(31, *sx* >> (7 + ``cfg_tile_shift``)) and *ty* likewise from
   *sy*. Tile *x0* and *x1* of the range are the least and greatest *tx* over
   the vertices, and tile *y0* and *y1* the least and greatest *ty*.

The shift in the last step divides by the tile size in sixteenths of a pixel,
128 << ``cfg_tile_shift``.


Merge and numbering
===================

Batch *n* of a frame goes to slice *n* mod 4, with *n* counted from 0 after
reset and after each flush. The first batch of every frame therefore goes to
slice 0, and the batch builder restarts its own rotation at each flush.

The merge takes primitives from slice *n* mod 4 until one with the batch-end
flag, and then turns to the next slice. Each primitive that is not null gets
the next primitive number *p* of the frame, from 0. The batch table word of
batch *n* holds the number of its first primitive, which is the *p* the next
primitive would get when the merge takes batch *n*'s first word, null or not.

Position records are taken round-robin from every slice that has one. The
*k*-th batch of slice *s* since the start of the frame is batch 4\ *k* + *s*,
and its records take slots 0, 1, 2 in arrival order.


Binner
======

For each primitive that is not null, in number order, the candidate tiles are
those of its tile range in row order, *ty* from *y0* to *y1* outside and *tx*
from *x0* to *x1* inside. Lines, points and clip-flagged primitives keep every
candidate. A triangle that is not clip-flagged keeps a candidate unless one of
its edges excludes it.

Edge *i* (0, 1, 2) runs from vertex *i* to vertex *i* + 1 mod 3, and

   *E*\ :sub:`i`\ (*x*, *y*) = (*x*\ :sub:`i+1` - *x*\ :sub:`i`)(*y* -
   *y*\ :sub:`i`) - (*y*\ :sub:`i+1` - *y*\ :sub:`i`)(*x* - *x*\ :sub:`i`),

negated when the primitive's negative-area flag is set. With *T* = 128 <<
``cfg_tile_shift``, tile (*tx*, *ty*) covers the closed square [*tx* *T*,
(*tx* + 1) *T*] x [*ty* *T*, (*ty* + 1) *T*] in sixteenths of a pixel. The tile
is excluded when, for some edge, *E*\ :sub:`i` is below zero at all four
corners. The values are exact (34-bit two's complement holds them).

A clip-flagged primitive skips the edge test because its screen positions are
not projections of the vertices, so the test could remove tiles that the
primitive covers. Its range is the whole grid, so it lists all 1,024 tiles,
whether it is a triangle, a line or a point.


Tile state and bin entries
==========================

The tile grid is 32 x 32, and the tile index is *ty* x 32 + *tx*. Each tile
has a 64-bit state, all zero when the tile has no entry in the frame.

.. list-table:: Tile state
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - last primitive number
   * - 45:20
     - unit index of the last entry
   * - 61:46
     - entry count, saturating at 65,535
   * - 63:62
     - zero

Bin entries are written in walk order, primitive by primitive and tile by
tile. Each entry is one or three 16-bit units, and the unit index *U* of an
entry is the number of units written before it in the frame. For primitive
*p* on tile *t*, with *S* the tile's state before the update:

* If *S*'s count is 0, delta and link are 0.
* Otherwise delta = *p* - *S*'s last primitive number and link = *U* -
  *S*'s last entry.

The short form is used when delta and link are both 0, or when delta is 1 to
127 and link is 1 to 255. Otherwise the long form is used.

.. list-table:: Bin entry forms
   :header-rows: 1

   * - Form
     - Units
     - Bits
   * - short
     - 1
     - bit 0 = 0, bits 7:1 delta, bits 15:8 link
   * - long
     - 3
     - bit 0 = 1, bits 20:1 delta, bits 46:21 link[25:0], bit 47 = 0

The long form is 48 bits spread little-endian over its three units. After the
entry the tile's state becomes last primitive *p*, last entry *U*, and count
min(count + 1, 65,535).

The tile states are held in ``TILE_BANKS`` banks, bank (*tx* + *ty*) mod
``TILE_BANKS``, with ``TILE_BANKS`` / 2 update lanes. Updates of one tile in
flight are forwarded, and two updates of one tile in one cycle are chained.
None of this is visible at the ports: every update sees the newest state, and
the entries and the tile table are exactly those of updates applied one at a
time in walk order.


Output streams
==============

.. list-table::
   :header-rows: 1

   * - Stream
     - Record
     - Byte address
   * - positions
     - 64-bit position record
     - POS_BASE + 512 x batch + 8 x slot
   * - primitives
     - 24 bits: 5:0 slot 0, 11:6 slot 1, 17:12 slot 2, 19:18 type, 20 clip,
       23:21 zero; slots that the type does not use are 0
     - PRIM_BASE + 3 x *p*, records packed
   * - bin entries
     - 16-bit units
     - BIN_BASE + 2 x *U*
   * - batch table
     - 32 bits: 20:0 first primitive number, 31:21 zero
     - BATCH_BASE + 4 x batch
   * - tile table
     - 64-bit tile state, written at each flush
     - TILE_BASE + 8 x tile

POS_BASE is aligned to 512 bytes and the other bases to 16 bytes. Every byte
of every record in a frame is written exactly once, and no other byte is
written, except where section Frame limits leaves a record free. Software keeps the streams apart and below 4 GB. The largest frame,
at the reset values of the limits, has 2 MB of positions, 3 MB of primitive
records, 128 MB of bin entries, a 16 KB batch table and the 8 KB tile table.


Staging and AXI
===============

The output is staged in two 4 KB buffers and written as bursts.

* Every burst is INCR, 1 to 16 beats of 16 bytes, and never crosses a 4 KB
  boundary. ``axi_awaddr`` is 16-byte aligned.
* ``axi_wstrb`` marks the bytes written. A 16-byte line may be written by
  more than one burst with disjoint strobes. Beats with some or all strobes
  low are normal, and their unstrobed data is don't care.
* The order of bursts, within a stream and between streams, is free.
* At most eight bursts are outstanding, counted from AW accepted to B
  received. Full rate holds with B responses up to 100 cycles after a burst's
  last beat.
* A B response other than OKAY sets STATUS.AXI_ERROR at the end of the cycle
  after the response is taken. The write is not retried, and the frame goes
  on.


Registers
=========

Registers are 32 bits wide. ``csr_addr`` is a byte address of a word. Unused
bits read 0. Addresses not in the table, unaligned ones included, read 0 and
ignore writes. The register file lives in the core domain, so a core reset
returns every register to its reset value.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 14 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x41504102
     - 31:8 block code 0x415041, 7:0 revision
   * - 0x04
     - CONTROL
     - WO, reads 0
     - 0
     - 0 FLUSH, writing 1 starts a flush
   * - 0x08
     - STATUS
     - RO, W1C
     - 0
     - 0 BUSY (RO), 1 FLUSH_DONE, 2 BATCH_FULL, 3 PRIM_FULL, 4 BIN_FULL,
       5 AXI_ERROR, 6 WRITE_IGNORED (all W1C)
   * - 0x0C
     - CULL
     - RW
     - 0
     - 0 cull back, 1 front counter-clockwise
   * - 0x10
     - TILE
     - RW
     - 0
     - 1:0 tile shift
   * - 0x14
     - POS_BASE
     - RW
     - 0
     - 31:9 base
   * - 0x18
     - PRIM_BASE
     - RW
     - 0
     - 31:4 base
   * - 0x1C
     - BIN_BASE
     - RW
     - 0
     - 31:4 base
   * - 0x20
     - BATCH_BASE
     - RW
     - 0
     - 31:4 base
   * - 0x24
     - TILE_BASE
     - RW
     - 0
     - 31:4 base
   * - 0x28
     - BATCH_LIMIT
     - RW
     - 0x1000
     - 12:0 batches, at most 0x1000
   * - 0x2C
     - PRIM_LIMIT
     - RW
     - 0x100000
     - 20:0 primitives, at most 0x100000
   * - 0x30
     - BIN_LIMIT
     - RW
     - 0x4000000
     - 26:0 units, at most 0x4000000
   * - 0x34
     - PRIM_COUNT
     - RO
     - 0
     - primitives numbered in the frame
   * - 0x38
     - BATCH_COUNT
     - RO
     - 0
     - batch table words written in the frame
   * - 0x3C
     - BIN_COUNT
     - RO
     - 0
     - units written in the frame
   * - 0x40
     - FRAME_CYCLES
     - RO
     - 0
     - ``clk`` cycles of the frame with BUSY at 1 (from release 1.1)

The revision field of ID is 0x02 in release 2.1 and was 0x01 in release 2.0.
Each revision bit is set by a tie cell of its own, so a later revision can
change the field by a change of metal layers alone.

The low bits of a base register below its field read 0 and are ignored, so a
base is always aligned. A limit value above its stated maximum is reserved.
CULL drives ``cfg_cull_back`` and ``cfg_front_ccw``, and TILE drives
``cfg_tile_shift``.

A write to CULL, TILE, a base or a limit that would take effect in a cycle with
STATUS.BUSY at 1, which is a write with access cycle *v* to *b* + 1 (section
Frame cycles), is acknowledged, has no effect, and sets STATUS.WRITE_IGNORED.
A W1C write clears its flags at the end of its cycle *a* + 2. A flag set by an
event in that cycle stays set, and one set before it is cleared.

The three counts keep the totals of the last frame after its flush. They
restart from zero at the end of cycle *v* + 3 of the next frame, so a read with
access cycle *v* + 2 or earlier returns the last frame's totals. The flush of a
frame with no vertices sets them to 0, so between its FLUSH write and
FLUSH_DONE they read the last frame's totals or 0.

Register port handshake
-----------------------

The port uses a four-phase handshake on ``reg_clk``:

#. The host raises ``csr_req`` with ``csr_write``, ``csr_addr`` and
   ``csr_wdata`` stable, and holds them until ``csr_ack`` rises.
#. The block performs the access in the core and raises ``csr_ack``, with
   ``csr_rdata`` valid for a read.
#. The host drops ``csr_req``.
#. The block drops ``csr_ack``. The next request may start once ``csr_ack``
   is low.

Each acknowledged access takes effect exactly once.

The core performs an access in the ``clk`` cycle that begins at the second
rising edge of ``clk`` after the rising edge of ``reg_clk`` that takes the
request. A read returns the registers as they stand at the end of this access
cycle *a*, and a write takes effect at the end of cycle *a* + 2. When the core is out of reset and ``csr_req`` and ``csr_ack`` have
both been low for at least four ``reg_clk`` cycles, the request is taken at
the first rising edge of ``reg_clk`` at which ``csr_req`` is high. A ``clk``
edge within a setup time of that ``reg_clk`` edge may or may not be counted,
so the access can come one cycle later.

Frame cycles
------------

FRAME_CYCLES counts the ``clk`` cycles in which STATUS.BUSY is 1, so that the
driver can find each frame's rate from it and PRIM_COUNT. The cycles below are
numbered at the ports. The frame's first vertex is transferred at any
``vtxI`` port in cycle *v*, and the frame's last B response in cycle *b*.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - FRAME_CYCLES restarts from 0
     - at the end of *v* + 1
   * - first cycle with BUSY at 1
     - *v* + 2
   * - last cycle with BUSY at 1, FLUSH_DONE set at its end
     - *b* + 3
   * - count of the frame
     - *b* - *v* + 2

A read returns the count at the end of its access cycle *a*, which is the
number of cycles from *v* + 2 up to and including *a* with BUSY at 1. While
the frame runs a read returns *a* - *v* - 1. A read with *a* = *v* + 1 returns
0, and one with *a* <= *v* returns the previous frame's count. Once
FLUSH_DONE reads 1, FRAME_CYCLES returns the whole count *b* - *v* + 2 until
the count next restarts. The count saturates at 0xFFFFFFFF, about 4.3 s at
1.0 GHz, and holds that value until it restarts or a core reset clears it.

A frame with no vertices has no cycle with BUSY at 1. Its flush clears the
count as it sets FLUSH_DONE, so reads return the previous frame's count until
FLUSH_DONE reads 1, and 0 from then on.

``rst_n`` and ``por_n`` each clear the count with the rest of the core, and
the first access after either reset ends reads 0. ``reg_rst_n`` does not
touch the count, so a read in the first ``reg_clk`` cycle after it ends
returns the running count.


Frames
======

A frame runs from the first vertex after a reset or a flush to the end of the
next flush. STATUS.BUSY is set when any slice accepts the frame's first vertex.

Software starts a flush by writing 1 to CONTROL.FLUSH after the frame's last
index word has been accepted. The flush runs these steps:

#. It waits until every slice is idle and every primitive the merge has taken
   is binned. When a FULL flag is set it does not wait for the slices.
#. It writes the tile table, all 1,024 tiles, and clears each tile's state as
   it goes.
#. It closes staging, drains it, and waits for the B response of every burst.
#. It sets STATUS.FLUSH_DONE, clears STATUS.BUSY, and returns the batch
   number, the primitive number, the unit index and the merge's rotation to
   zero.

No vertex or index word of the next frame may be sent before FLUSH_DONE is
set. Every byte of the frame is in memory when FLUSH_DONE is set. A write of 1
to CONTROL.FLUSH while a flush runs is ignored and sets no flag. A flush of a
frame with no vertices writes the tile table and sets FLUSH_DONE. BUSY stays 0
in such a flush, so software writes none of CULL, TILE, the bases and the
limits until FLUSH_DONE is set.

Frame limits
------------

The block never wraps a count or an address. At a limit it stops taking
primitives and sets a status flag.

.. list-table::
   :header-rows: 1

   * - Limit
     - Reached when
     - Outcome
   * - BATCH_LIMIT
     - the merge would start batch *n* >= BATCH_LIMIT
     - BATCH_FULL is set and the merge stops. Position records of batches
       >= BATCH_LIMIT are accepted from the slices and dropped.
   * - PRIM_LIMIT
     - a primitive would get *p* >= PRIM_LIMIT
     - The primitive is not taken. PRIM_FULL is set and the merge stops. A
       batch whose first primitive is refused is not taken, so its batch
       table word is not written and BATCH_COUNT does not count it. Its
       position records may or may not be written.
   * - BIN_LIMIT
     - an entry would end beyond the limit, *U* + size > BIN_LIMIT
     - The entry is not written and its tile's state is not updated.
       BIN_FULL is set, no further entry is written in the frame, and the
       merge stops.

When PRIM_FULL or BIN_FULL stops the merge, the position records of batches
that it has not reached may or may not be written. The binner works behind the
merge, so after BIN_FULL the primitives that the merge took after the one
whose entry failed have numbers, and their primitive records and batch table
words may or may not be written. PRIM_COUNT and BATCH_COUNT then depend on
timing, and BIN_COUNT does not.

A flush then completes the frame with what was taken. The primitives still held
in the slices stay there, so a core reset must come between a frame stopped at
a limit and the next frame, and software clears the FULL flags only after the
flush.


Resets
======

Each reset input is held low for at least four cycles of its domain's clock,
with that clock running. At power-on ``por_n``, ``rst_n`` and ``reg_rst_n``
are low together. No port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 12 29 29 30

   * - Reset
     - Scope
     - While it is asserted
     - When it ends
   * - ``rst_n``
     - the core, slices and register file included
     - ``vtxI_ready`` and ``idxI_ready`` are low from the sixth rising edge
       of ``clk`` after ``rst_n`` falls. A register access waits without
       acknowledge. The AXI master completes its bursts first.
     - The core leaves reset once ``rst_n`` is high and the AXI drain is
       complete. Registers hold their reset values, BUSY is 0 and every frame
       count is zero.
   * - ``por_n``
     - as ``rst_n``, the AXI master's tracking state included
     - As for ``rst_n``, counted from the fall of ``por_n``, but the AXI
       master drops its VALIDs by the fourth rising edge of ``clk`` after
       ``por_n`` falls and forgets every outstanding burst.
     - As for ``rst_n``.
   * - ``reg_rst_n``
     - the register bridge, both sides
     - ``csr_ack`` is low from the third rising edge of ``reg_clk`` after
       ``reg_rst_n`` falls, and at the first two a request can still be
       taken and acknowledged. The core keeps running.
     - The bridge returns to idle once the core side has dropped its
       acknowledge, and then takes the next request.

Each of these figures is one edge later when the reset falls within a setup
time of an edge. The resets are synchronous, so the logic behind each port
enters reset only after the reset's synchronizer, and the port works until
then.

Core reset and the AXI drain
----------------------------

When ``rst_n`` falls, the rest of the core enters reset without waiting for
the AXI master, which drains:

* Every VALID already raised stays high with its payload until its
  handshake.
* Every burst whose AW was presented or accepted, or any of whose beats was
  presented, is completed, and its AW is kept until accepted.
* Beats not yet presented are sent with ``axi_wstrb`` zero and don't-care
  data. A beat already presented keeps its strobes.
* The master takes every outstanding B response.

Only then does the master enter reset. Responses taken during the drain are
discarded.

``por_n`` is asserted together with the memory fabric's reset. It clears the
AXI master's tracking state without a drain, so that the master never waits at
power-on for responses to bursts it never sent. When ``por_n`` and ``rst_n``
are low together, ``por_n`` decides and there is no drain.

After a core reset the binner clears every tile state before the merge takes
its first primitive, which can delay the first primitives by a few hundred
cycles.

Register accesses across resets
-------------------------------

An access that the core side has already performed when the core enters reset,
by ``rst_n`` or ``por_n``, completes normally and is not performed again,
because the bridge's core-side handshake and read data are outside both
resets. An access not yet performed waits without
acknowledge until the core reset ends, and is then performed on the reset
registers.

When ``reg_rst_n`` is asserted during an access, that access may or may not
take effect in the core, and it never takes effect twice. It is not
acknowledged unless ``csr_ack`` rises at one of the first two ``reg_clk``
edges after ``reg_rst_n`` falls. The host drops ``csr_req`` before
``reg_rst_n`` rises, since a request still high then is taken as a new one. A request raised in the first ``reg_clk`` cycle after
``reg_rst_n`` ends waits until the bridge is idle and then completes once.


Test
====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Registers clocked by
   * - func
     - 0
     - 0
     - ``clk`` and ``reg_clk``
   * - shift
     - 1
     - 1
     - ``shift_clk0`` to ``shift_clk3``
   * - capture
     - 1
     - 0
     - ``shift_clk0`` to ``shift_clk3``

The block divides ``test_clk`` by four into four shift phases, 2.5 ns apart.
The divider is cleared while ``scan_mode`` is low. Counting the ``test_clk``
rising edges from 0 after ``scan_mode`` rises, edge *m* raises phase *m* mod
4, so the first edge belongs to phase 0. Slice *I* runs on phase
*I*, and the top's registers, the register bridge included, on phase 0.

``scan_en`` and ``scan_mode`` change only while ``test_clk`` is stopped. The
tester gives ``test_clk`` cycles with ``scan_mode`` low before it raises
``scan_mode``, so that the divider is cleared, and gives cycles in multiples
of four between stops, so that every restart begins with phase 0. While
``scan_mode`` is high the resets come straight from the reset ports, and the
functional outputs follow the scan data and carry no protocol.

Chain *j* runs from ``scan_in[j]`` through the top's chain *j*, then chain *j*
of slices 0, 1, 2 and 3, to ``scan_out[j]``. ``scan_in`` is sampled on phase
0 and ``scan_out`` is launched on phase 3. Lockup latches at the phase
crossings make each shift cycle move every chain by exactly one bit. The chain
lengths come with the netlists.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Where requests meet
     - Outcome
   * - two update lanes on one tile in one cycle
     - chained, with the same result as the two updates in walk order
   * - two update lanes on one bank in one cycle
     - one waits, which is not visible at the ports
   * - an update of a tile with an update in flight or in the write-back
       buffer
     - forwarded, so every update sees the newest state, which is not visible
       at the ports
   * - staging fill and drain
     - the order of bursts is free, and every byte of the frame's records is
       written exactly once
   * - position records from two or more slices in one cycle
     - taken round-robin, and the order of their writes is free
   * - a vertex write to a buffer that is still being read
     - held off by ``vtx_ready`` until the buffer is free
   * - a write to CULL, TILE, a base or a limit around a frame
     - acknowledged and ignored with WRITE_IGNORED for access cycles *v* to
       *b* + 1, and takes effect up to *v* - 1 and from *b* + 2
   * - a W1C write to a flag that an event sets in the write's cycle *a* + 2
     - the flag stays set, and one set before that cycle is cleared
   * - a read of FRAME_CYCLES around the frame's first vertex
     - the previous frame's count up to access cycle *v*, 0 in *v* + 1, then
       the running count (section Frame cycles)
   * - CONTROL.FLUSH while a flush runs
     - ignored, no flag
   * - a register access during a core reset
     - completes if already performed, otherwise waits for the end of the
       reset
   * - a register access during a register-domain reset
     - may or may not take effect, never twice, and is acknowledged only if
       ``csr_ack`` rises at one of the reset's first two ``reg_clk`` edges
   * - PRIM_LIMIT and BIN_LIMIT reached close together
     - both flags may be set, and the order is free
   * - a core reset during a flush
     - the flush and its frame are abandoned, and FLUSH_DONE stays 0
