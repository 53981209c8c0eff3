==============
Alioth-PA plan
==============

Alioth-PA is the primitive assembler of a tiled mobile GPU. Each of the four
shader clusters sends shaded vertices and index words to its own slice of the
block. A slice forms points, lines and triangles, removes those that face
away, have no area or lie outside the view volume, and finds the range of
screen tiles that each survivor can touch. The top takes the slices'
primitives in batch order, numbers them, bins them into per-tile lists and
writes the lists, the primitives and the vertex positions to memory through a
128-bit AXI4 write master. The block is built in ASAP7, with its core clock at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

This document describes the structure, clocking and floorplan, and derives
the main sizes and margins. Every port, format and rule seen from outside is
fixed in *Alioth-PA interface*. Figures marked as estimates rest on first
numbers or on the typical-only SRAM models, and are replaced by measured ones
as the runs come in.


Levels and names
================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placement
     - Routing layers
     - Sign-off configuration
   * - slice
     - ``pa_slice``
     - one hardened layout, placed four times as ``u_slice0`` to
       ``u_slice3``, all in R0
     - M1 to M6
     - ``signoff/pa_slice.toml``
   * - top
     - ``alioth_pa``
     - once, flat around the four slices
     - M1 to M7
     - ``signoff/alioth_pa.toml``

M8 and M9 carry power only. Both levels are signed off in three modes, named
``func``, ``shift`` and ``capture``. The limits of each level are locked in
``signoff/pa_slice.limits.toml`` and ``signoff/alioth_pa.limits.toml``.

The SRAMs, clock gates, clock multiplexers, synchronizers and revision tie
cells are instantiated only through the wrappers in ``rtl/common/``.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Contents
     - Used for
   * - ``pa_sram_64x256``
     - ``fakeram7_64x256``
     - vertex cache, six per slice
   * - ``pa_sram_256x64``
     - ``fakeram_256x64``
     - tile state, one per bank
   * - ``pa_sram_256x128``
     - ``fakeram_256x128``
     - output staging, two at the top
   * - ``pa_clock_gate``
     - integrated clock gate, test enable on ``scan_en``
     - wide registers
   * - ``pa_clock_mux``
     - static clock multiplexer, select high picks the second clock
     - mode selection of every clock
   * - ``pa_revision_bit``
     - tie cell, high or low by parameter
     - revision bits of the ID register
   * - ``pa_sync``
     - two flops, no reset
     - register-port handshake
   * - ``pa_reset_sync``
     - two flops, bypassed while ``scan_mode`` is high
     - ``rst_n``, ``por_n`` and ``reg_rst_n``

All three SRAMs are single-port, synchronous and read-before-write, with
registered read data and no write mask.


Clocks, modes and resets
========================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Reaches registers in
   * - ``clk``
     - port
     - 1.0 ns
     - func, every core register and macro
   * - ``reg_clk``
     - port, asynchronous to ``clk``
     - 5.0 ns
     - func, the host side of the register bridge
   * - ``test_clk``
     - port
     - 2.5 ns
     - every mode, the shift-clock divider only
   * - ``shift_clk0`` to ``shift_clk3``
     - divider on ``test_clk``
     - 10 ns, phase *i* delayed by *i* x 2.5 ns
     - shift and capture, every register

The shift-clock divider is a two-flop Johnson counter on ``test_clk``
(``q0 <= ~q1``, ``q1 <= q0``). Its outputs give the four phases directly:
``shift_clk0`` is ``q0``, ``shift_clk1`` is ``q1``, ``shift_clk2`` is ``~q0``
and ``shift_clk3`` is ``~q1``. Every state of a two-bit Johnson counter lies
on its cycle, so the phases always follow each other in the order 0, 1, 2, 3,
but an uncleared counter would leave unknown which phase rises first. Both
flops are therefore cleared synchronously while ``scan_mode`` is low. In func
the divider stands still at zero, and after the tester raises ``scan_mode``
the first ``test_clk`` edge raises phase 0. The divider flops are not
scanned, because they make the shift clocks.

The top has one ``pa_clock_mux`` per slice, which selects ``clk`` or that
slice's phase, one that selects ``clk`` or ``shift_clk0`` for the top's own
core registers, and one that selects ``reg_clk`` or ``shift_clk0`` for the
host side of the register bridge. The select of each is ``scan_mode``, which is
static in every mode, so a plain multiplexer serves and no glitch-free
switching is needed. Generated clocks created on the multiplexer outputs are
named after their master (``clk_*``, ``reg_clk_*``, ``shift_clk*``), so that
the locked clock limits match them.

``clk`` enters on the west edge just above ``test_clk``. The divider and all
six multiplexers stand together where both clocks reach the strip, at its
north-west corner, so that neither clock crosses the die ahead of the
multiplexers. Each shift phase then shares the functional tree behind its
multiplexer, and its insertion exceeds the functional one only by the
divider's path. The section Clock insertion and skew gives the split.

Setup uncertainty is 3% of each period, which gives 30 ps on ``clk``, 150 ps on
``reg_clk``, 75 ps on ``test_clk`` and 300 ps on the shift clocks. Hold
uncertainty is 8 ps on every clock. Hold is met at both the SS and the FF
corner.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks at the registers
   * - func
     - 0
     - 0
     - ``clk``, ``reg_clk``
   * - shift
     - 1
     - 1
     - ``shift_clk0`` to ``shift_clk3``
   * - capture
     - 1
     - 0
     - ``shift_clk0`` to ``shift_clk3``, at 100 MHz

``scan_en`` and ``scan_mode`` change only while ``test_clk`` is stopped, and
the constraints set them by case analysis in every mode. A timed ``scan_en``
cannot work with staggered phases. With 4 ns of input delay against any phase,
it reaches slice 1 after that slice's edge 2.5 ns later, a setup failure of
about 2.2 ns, and a multicycle path only turns this into a hold failure of the
same size.

Resets
------

The core domain has two reset inputs. ``rst_n`` is the ordinary core reset,
and ``por_n`` is the power-on reset, asserted together with the memory
fabric's reset. The register domain has ``reg_rst_n``. Each is synchronized in
its own domain by ``pa_reset_sync`` and drives synchronous resets, since no
ASAP7 scan flop has an asynchronous reset. ``scan_mode`` bypasses the
synchronizers so that the tester controls reset directly. Control registers are
reset, data-path registers are not.

The slices take the top's synchronized core reset, registered in the top
beside each slice and again at the slice boundary. On ``rst_n`` the rest of the
core enters reset without waiting while the AXI master completes the bursts
it has begun, and the master enters reset only when no burst is left. On
``por_n`` the master resets with the rest of the core, without a drain. The
bridge's core-side request synchronizer, acknowledge and read-data register
are outside the core and power-on resets and are reset by ``reg_rst_n``
alone, so an access performed before a core reset keeps its acknowledge and
is never performed again. The core side starts an access only when the core
is out of reset, so that no acknowledge ever comes from a core in reset. What each reset does
at the ports is given in *Alioth-PA interface*, section Resets.


Slice
=====

Batches are issued to the slices in strict rotation, batch *n* of a frame to
slice *n* mod 4, and a batch holds 1 to 64 vertices. The slice has four parts:
the vertex cache, the slot allocator, the index front end and the assembler
pipeline. Every slice port is registered at the boundary.

Vertex cache
------------

Six ``fakeram7_64x256`` macros form two batch buffers, each held in three
copies, so that a list triangle reads its three vertices in one cycle. A
vertex write lands in the loading buffer at the slot given by its position in
the batch, and the 256-bit word is written to all three copies in the same
cycle. Bits 191 to 0 are stored and the macros' upper data inputs are tied
low. In the same cycle the slice queues the vertex's 64-bit position record
for its ``pos`` port.

Slot allocator
--------------

The slot allocator tracks which buffer is loading and which is assembling, and
where each batch ends. A buffer starts assembling once its last vertex is
written and the slice's previous batch has ended. When a batch's last vertex
is written while the other buffer is still assembling, ``vtx_ready``, a
boundary register, falls two cycles later, and a vertex taken in between waits
in the input register. ``idx_ready`` is low while no buffer is assembling. A buffer is released once
its batch's last read has been made, well inside the 10 cycles after which the
batch builder reuses its slots, counted from the later of the acceptance of
the batch's last index word and its last vertex write.

Index front end
---------------

The front end decodes the index word, keeps the strip and fan history (the
vertex count, the last two slots and a fan's first slot), clears it at the
start of each batch and on a restart, and puts the slots into primitive
order. It also marks words that complete no primitive. The last word of every
batch carries the batch-end flag. It yields its primitive with the flag set,
or, when it yields no surviving primitive, a null primitive that carries only
the flag, so every batch ends on the ``prim`` port with exactly one flagged
word.

Assembler pipeline
------------------

The pipeline behind the index register has a fixed length and never stalls,
so the cache is read exactly two cycles after an index word is accepted,
whatever the ``prim`` port does. The one word that can arrive after a
batch-end word before the next batch's vertices are all written is held in the
index register, with ``idx_ready`` low, and read two cycles after the batch's
last vertex write.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - index word accepted and registered
   * - 1
     - strip and fan state, three slot addresses, buffer select
   * - 2
     - three copies read at the three slots
   * - 3
     - read data registered, clip-space outcodes from the FP32 position, edge
       vectors
   * - 4, 5
     - signed area by a fixed-point cross product, in two stages
   * - 6
     - cull decision, bounding box to tile range
   * - 7
     - primitive written to the output FIFO
   * - 8
     - primitive on the ``prim`` port, registered

Through an empty FIFO a primitive reaches the port in cycle 8. The arithmetic
of each step is fixed in *Alioth-PA interface*, section Assembler arithmetic.

Latency bound
-------------

An accepted index word must reach the ``prim`` port within 10 cycles whenever
the port stays ready from then on, including right after a long wait for the
slice's turn, when the FIFO is full. Let *Q* be the number of primitives
accepted before an index word and not yet sent when it is accepted. A word in
flight counts as a primitive until it is known to yield none, since culling is
decided only in cycle 6. In the worst case ``prim_ready`` rises in the very
cycle of acceptance. Under the grant rule of the ``prim`` bus the first word
then leaves in cycle 2 and one word leaves in each cycle after, so the new
primitive leaves in cycle 2 + *Q*, and never before cycle 8. The bound of 10
cycles gives *Q* at most 8. A held word counts from the later of its
acceptance and its batch's last vertex write, since nothing enters ahead of it
while it waits and it is counted among the primitives ahead of the next word.

``idx_ready`` is a boundary register, so the slice sets it one cycle ahead. It
assumes that the word offered now will be accepted and counts the word on the
port as gone, so it raises ``idx_ready`` for the next cycle only if
``Q + idx_ready - prim_valid <= 8`` in the present cycle. In a steady flow of
one index word per cycle there are exactly 8 primitives ahead of each new
word, seven in stages 1 to 7 and one in the FIFO or on the port, so the bound
costs no rate. During a long wait up to nine primitives come to rest in the
slice, eight ahead of the last word accepted and that word itself, so the
output FIFO holds nine entries.

Allowing 10 primitives ahead would hold only if the port had already been
ready two cycles before the acceptance. The slice bench measures the harder
case of a port that becomes ready in the cycle of acceptance, and reports the
longest latency as ``FIGURE latency_max_cycles N``.


Top
===

Merge
-----

Each slice's ``prim`` bus enters a 4-entry FIFO in the strip below that slice.
The merge takes primitives from slice *n* mod 4 until a word with the
batch-end flag, and moves to the next slice in the same cycle. A null
primitive is dropped in the cycle it is read, so it costs no output cycle.
Each surviving primitive gets the next primitive number of the frame.

The FIFO depth follows from the grant loop. The top's ``prim_ready`` is a
register, the slice registers it again at its boundary, and the slice's
``prim_valid`` is a register, so a ready seen high in cycle *t* lets a word
arrive in cycle *t* + 2. When the top decides its ready for the next cycle,
three words may still arrive before the decision takes effect, granted by the
two readies already sent and by the one being decided. With the merge reading
one word per cycle, one word sits in the FIFO at each decision, so 1 + 3 = 4
entries keep ready high at full rate. Ready for the next cycle is high when
the occupancy plus the two previous readies plus one is at most 4.

At a batch change the merge turns to a slice whose FIFO is full. It reads the
four stored words in four cycles, while the first new grant takes two cycles
to arrive and one to be written, so the next word is ready as the last stored
one is read and no cycle is lost. A single register below the slice lost one
cycle at every batch change.

Position records are not merged in batch order. The position intake takes them
round-robin from every slice that has one and writes each at its batch's block
and slot, so a slice can load its next batch whatever the other slices do.

Culled primitives cost output cycles. While it waits for its turn, a slice
holds at most nine primitives, so when part of a batch is culled its turn runs
at the index rate and the block emits fewer than one primitive per cycle.
Closing that gap needs about 40 entries of queue per slice, about 6,000 flops
against a slice of 24,000 cells. The throughput target is therefore stated for
primitives that survive, and the bench reports the rate on a mesh with a
quarter of its triangles culled.

Binner
------

The binner walks the candidate tiles of each primitive's tile range in row
order and skips a tile that one of a triangle's edges excludes. The edge
values are set up once per primitive from the screen positions and stepped by
the tile size, which is a power of two, so the walk needs only adders. Lines,
points and clip-flagged triangles keep every tile of their range. A clip
flag means that a vertex has *w* <= 0, its screen position is not a
projection, and an edge test could remove tiles that the primitive covers.

A tile-update queue between the walk and the update lanes decouples the two,
with a short primitive FIFO ahead of the walk, so the lanes take two updates
per cycle across primitive boundaries. Small triangles of about three pixels
on 32-pixel tiles touch 1.18 tiles on average, and about 0.8% of them touch
three or four. Walked one primitive at a time at two tiles per cycle, each of
those would cost a second cycle, about 991 primitives per 1,000 cycles, and
the queue removes that loss.

Tile state
----------

1,024 tiles on a 32 x 32 grid each keep a 64-bit state, which holds the
tile's last primitive number, the unit index of its last entry and its entry
count. The states sit in ``TILE_BANKS`` banks of ``fakeram_256x64``,
interleaved as (*x* + *y*) mod ``TILE_BANKS``, with ``TILE_BANKS`` / 2 update
lanes. For four banks a tile's address in its bank is {*ty*, *tx*\ [4:2]}.

Each update reads the tile's state, forms a list entry and writes the new
state back. The read is skipped, and the newest state forwarded, when an
update of the same tile is in flight or held in a small write-back buffer.
The forwarding logic searches that buffer, and the buffer retires its writes
in cycles when the bank is idle. Two updates of one tile in the same cycle are
chained through the forwarding. A run of primitives on a few tiles then needs
few bank accesses, and fresh tiles along a row or a column spread over every
bank. An interleave of (*x* mod 2, *y* mod 2) put every access of a row of
two-tile primitives ((0,0)-(1,0), then (2,0)-(3,0)) on two banks and gave 500
primitives per 1,000 cycles.

``TILE_BANKS`` is 4 as planned, and 4 to 8 (even) is allowed. It is set after
the first synthesis to bring the total nearest 110,000 cells. Four slices of
an estimated 24,000 cells and a top of 14,000 give that total with four banks.

Output streams
--------------

The top writes three streams, each from a base address and a limit held in
the register file, a batch table, and at each flush the tile table.

.. list-table::
   :header-rows: 1

   * - Stream
     - Record
   * - positions
     - 64 bits per vertex, in a fixed 512-byte block per batch, at its slot
   * - primitives
     - 24 bits per primitive: three slots, type and clip flag
   * - bin entries
     - 16-bit short form, with a 48-bit long form when a field overflows
   * - batch table
     - 32 bits per batch, the number of its first primitive
   * - tile table
     - 64 bits per tile, written at a flush

The block must write one 128-bit beat per primitive at full rate, with two
tile updates per primitive as the budget case. The sum of 64 bits times the
vertices per primitive, the 24-bit primitive record and two 16-bit entries
must therefore stay within 128 bits.

.. list-table::
   :header-rows: 1

   * - Case
     - Positions
     - Primitive
     - Entries
     - Total
     - Margin
   * - indexed mesh, 0.64 vertex per primitive
     - 64 x 0.64 = 41
     - 24
     - 2 x 16 = 32
     - 97
     - 31
   * - strip, 64 vertices for 62 triangles
     - 64 x 64 / 62 = 66
     - 24
     - 32
     - 122
     - 6

All figures are bits per primitive. The batch table adds 32 bits per batch,
about 0.5 bit per primitive on a strip. A long form costs 32 bits more than a
short one, so on a strip at two updates per primitive fewer than one
primitive in five may carry one, and long forms must stay rare. Earlier
formats (32-bit primitive records, 32-bit entries) needed 1.07 beats per
primitive on a list at two updates, and on a strip already at 1.2 updates. The tile table adds 8 KB, or 512 beats, at the end of
each frame.

Staging
-------

Two ``fakeram_256x128`` macros of 4 KB each stage the output, one filling
while the other drains. The filling macro holds one region per stream, and the
position region is split into one part per slice so that each slice's records
stay in order within their batch block. A macro is closed when one of its
regions fills, or at a flush. The closed macro drains region after region as
INCR bursts of up to 16 beats to each stream's next address, split at 4 KB
boundaries. At most one line is written and one is read per cycle, each in its
own macro.

AXI master
----------

The master is a 128-bit write-only AXI4 master on ``clk``, reset by the core
reset. It keeps at most eight bursts outstanding, which holds full rate with
write responses arriving up to 100 cycles after a burst's last beat. A
16-beat burst stays outstanding for at most 16 + 100 = 116 cycles from its
address, while one burst starts every 16 cycles at one beat per cycle, so
116 / 16 = 7.25 rounds up to eight bursts. Shorter bursts at 4 KB boundaries
and region ends are rare enough to leave the rate intact. A write error
response is recorded in the status register and the write is not retried.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``reg_clk``, with an 8-bit address and 32-bit data. The bridge synchronizes
the request into the core domain, where the register file lives, and the
acknowledge back. Address and data are held stable while the request is high,
so they cross as qualified data and need no synchronizer of their own. The
register file holds the stream bases and limits, the tile size, the cull
controls, the flush control, status and counters, and drives the slices'
configuration inputs. Writes to those registers are ignored while the block is
busy, so the slices' configuration changes only while they are idle.
The ID register holds the block code 0x415041 in bits 31:8 and the revision,
0x02 in release 2.1, in bits 7:0. Each revision bit is driven by a tie cell of
its own (``pa_revision_bit``), which lets a metal-only change alter the
revision.


Test
====

The design uses full scan with synchronous resets, and clock gates whose test
enable is ``scan_en``. Each slice has four chains and the top has four, each
within 10% of its level's mean length. Block chain *j* runs from
``scan_in[j]`` through top chain *j* (phase 0), slice 0 chain *j* (phase 0),
slice 1 (phase 1), slice 2 (phase 2) and slice 3 (phase 3) to
``scan_out[j]``.

In each shift cycle the phases rise in chain order, so a downstream slice
clocks 2.5 ns after the slice that feeds it. At each phase crossing the top
therefore places a lockup latch beside the receiving slice's scan input,
transparent while the launching phase is low. The latch holds the old bit
while the launching phase is high, the receiving phase samples it 2.5 ns after
the launching edge, and the latch opens only at 5 ns. The hold margin across
the hop is the 2.5 ns between phases less the skew between the two trees.

Each slice's handshake register at the top (``u_vertex_handshake``\ *i*) runs
on slice *i*'s clock, so it stands on chain *i* after the lockup latch and
ahead of slice *i*'s scan input, and shifts on phase *i*. Each chain starts at
the core-clock flop nearest its scan input. The register bridge's flops run
on their own tree, which is also phase 0 in shift, and a lockup latch clocked
by the launching tree stands wherever a chain passes between the core and
register trees, so that the hop has half a period of hold.

Flops are swapped for scan flops after the floorplan, and the chains are
stitched by location after the first global placement, by the project's own
scripts. A shift simulation of the final netlists with the four staggered
phases flushes every chain.

``scan_en`` reaches the scan flops, latches and slices through a tree of
buffers that the stitching builds, each leaf net with at most 24 loads. The
leaf nets are held through the clock-tree and routing repairs, which would
merge them into larger nets, and the nets above them, which cross the whole
strip, are left to the repair so that their slew stays within the 320 ps
limit.


Floorplan
=========

Slice outline
-------------

Three ``fakeram7_64x256`` macros stand on the west edge, mirrored so that
their pins face east, and three on the east edge with their pins facing west.
Copy *k* of both buffers sits in row *k*, so each copy's read multiplexer lies
between its pair. The three macro rows fill the slice's height, and every
cell stands in the logic channel between the columns, the assembler at its
south end beside the primitive pins. The macros block M1 to M4, so the vertex
write trunk runs on M5 and M6 over the macro columns. Each row reduces its
read data (outcodes and screen fields) beside its read register and sends
south only what the assembler needs, so the channel carries little
through-traffic.

The first estimate below planned a south band of about 25 um for the
assembler. The slice as built is 84.67 x 141.75 um (section Measured
outlines), which leaves no such band, and its routed layouts close with the
assembler in the channel.

The outline follows from the macros and the cell area at 52% utilization,
where utilization is the cell area, taps included, over the core less the
macros. The core counts the gaps between stacked macro rows, which hold no
row; without them the slice's utilization is 52.4% rather than 51.6%.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - one ``fakeram7_64x256``
     - 33.25 x 46.8 um = 1,556 um2
   * - six macros
     - 9,337 um2
   * - cells, 24,000 at about 0.155 um2 each (estimate)
     - about 3,700 um2
   * - core beyond the macros at 52%
     - 3,700 / 0.52 = about 7,150 um2
   * - slice area
     - about 16,500 um2, so 100 x 165 um
   * - channel between the macro columns
     - 100 - 2 x 33.25 = about 33 um
   * - south band below three macro rows
     - 165 - 3 x 46.8 = about 25 um

The outline is set again from the cell area of the first synthesis at the same
52%. A first outline of 120 x 165 um would have started near 33%, and at 52%
with an unreduced read path the channel would have had to carry about 800
through wires.

Die and strip
-------------

The first estimate gave a die of about 450 x 225 um. As built it is
380.16 x 240.84 um: the four slices sit in a row along the north at the same
*y*, with channels of 10.37 um between them (4 x 84.67 + 3 x 10.37 =
369.8 um), and their north edges 6.2 um from the die edge, so that the inputs
run straight down through their buffers to the slice pins. The channels hold little beyond the
top's clock and reset wiring to the slices.

Every stream port has a buffer under its pin, so that the port drives a
cell's input and the slice pin is driven by a cell. The buffers stand in a
band of standard-cell rows between the slices' 2 um halo and the core's north
edge, which puts the slices 6.2 um below the die's edge and leaves 14 rows
(3.78 um) for the band. A slice's 293 buffers (``BUFx4``, 0.378 um wide) fill
about two of them over its 85 um, each within 1 um of its pin. The band is
split into one placement region per slice at the middle of each channel. Each
region holds the slice's port buffers, which are fixed from global placement
on, and the slice's handshake register with the gate that drives it, which
samples ``vtxI_valid`` and ``vtxI_ready`` beside their pins. The nets on
both sides of a port buffer are kept from repair, since a repair buffer on
them would be legalized into the strip and the wire would run down to the
strip and back up to the slice. Any other cell is kept out of the band. A
buffer that repair adds on a net of a handshake register joins the register's
region, and it is taken out again before each legalization, in detailed
placement and after the repairs of the clock-tree and routing stages. The
register's own nets still run the slice's height: its scan input comes from
the lockup latch beside the slice's scan input and its scan output returns
there, and its output runs down to the frame control in the strip. The band's
rows are tapped like the
strip's, and the grid's M1 and M2 rails and M5 and M6 straps cover them as
they cover the strip.

The top's logic and macros fill a strip along the south edge. The merge and
the binner sit at the centre, the AXI master and its pins at the centre of the
south edge, and each slice's merge FIFO and position buffer below that slice.
The six memories stand upright at the two ends of the strip with their pins
toward the centre: at each end a ``fakeram_256x128`` (16.7 x 84.0 um) against
the die's edge, a channel of 15 um for its pins, and a column of two
``fakeram_256x64`` (16.7 x 42.0 um) tile-state banks. The register bridge,
register file, shift-clock divider and test control sit beside the western
column of banks. The strip is as tall as a staging macro, about 93 um, so its
height is set by the macros rather than by cell area, and the middle of the
strip has no macro to close M2 and M4 across it.

The kit's SRAM views have their pins on one vertical edge on M4, at a pitch of
six M4 tracks, between the memory's own M4 supply straps. Upright, each pin is
reached along its own M4 track from the side. A memory lying on its side puts
its pins along a horizontal edge, where only a via from M5 reaches them, and
that via's M4 enclosure falls within the spacing of the supply straps; the
router could not route such a floorplan cleanly. Upright banks in a strip
barely taller than a bank close M2 and M4 across the strip, and the traffic
between the ends and the centre then has M6 alone. *Top floorplan, memory
placement* in ``runs/`` has the figures of both.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
   * - north, above slice *i*
     - ``vtxI_*`` and ``idxI_*``
     - 293 per slice, 1,172 in all
   * - south, centre
     - AXI, ``rst_n``, ``por_n``
     - 195
   * - west, above the strip
     - register port, ``reg_clk``, ``reg_rst_n``, ``test_clk``, ``clk``, scan
     - 89

A slice's 293 north pins on M5 (48 nm pitch) need 14 um at one per track, so
they are spread at about six tracks over the slice width. Each slice has the
same pins in the same places on its own north edge, and about 250 pins on its
south edge toward the strip. The west pins stand beside slice 0, since the
staging macro fills the strip's west edge, and reach the strip over the
5 um margin between the slice and the die's edge.

Routing layers
--------------

The slices route on M1 to M6 and the top on M1 to M7, so the top crosses the
slices only on M7. M8 and M9 carry the power mesh. The macros' pins and
obstructions are on M1 to M4.

Power grid
----------

M1 and M2 carry the cell rails. M5 and M6 straps run in the slices and in the
strip, and each slice brings its supply out as pins on M6. An M8 and M9 mesh
covers the die, M8 at a pitch of 50 / 4.5 = 11.11 um and M9 at half of it, so
that every bump pad lies over two or three M9 straps of its net. M7 straps of
0.544 um, one of each net every 11.11 um under the M8 straps, join the mesh
down to the slices' M6 pins and to the strip's straps; a stack of vias from M6
straight to M9 breaks the kit's M7 width and V6 spacing rules. Bumps sit on a 50 um pitch, alternating VDD and VSS, fed on M9, and
each bump is modelled as the feed points under its pad. The bump rows are
placed so that VDD bumps sit over the macro columns, where the current is
drawn.


Spare cells
-----------

Both levels carry spare cells for a later change of the metal layers alone.
They are not in the RTL, so the synthesized cell counts stay those of the
function. The flow inserts them after global placement in groups of one fixed
mix per level, each group with a tie cell (``TIELOx1``) that holds every input
of its cells low. Outputs stay open. Each group's spare flops take their clock
from the core clock's root before the tree is built (the output of
``u_core_clock_mux`` at the top, which carries ``shift_clk0`` in shift, and
``clk`` in the slice), so that they are sinks of the core tree from the start,
and are stitched into the level's chains like any other core-clock flop
(phase 0 at the top). Their data inputs are tied and their scan enables join
the enable tree. The spare instances and their tie nets are marked
dont-touch, so no repair, resizing or buffering changes them, and fill passes
around them; the chain hops into and out of a spare flop may still take hold
buffers. The flops are freed only while the chains are stitched and the tree
is built, which connect them. In equivalence, which compares the functional
mode, a spare flop loads its tied data input and feeds no compared point.

The groups stand on a grid over the logic area, one group in each square that
is at least a quarter logic area, at the point of that area nearest the
square's centroid. The logic area is sampled every 2 um over the rows, and
groups are added until every point lies within the reach less a margin of
3 um in the slice and 4 um at the top, so that the cells that the tree and
repair add later are covered too. The band above the slices, the channels
between the slices, the macros' halos and the top's channels (points whose
distances to their two nearest macros or slices add up to 20 um at most) are
outside the logic area and hold no group. In the slice the logic area is the
channel between the macro columns.

.. list-table::
   :header-rows: 1

   * - Item
     - Slice
     - Top
   * - grid pitch, reach
     - 20 um, 20 um
     - 36 um, 30 um
   * - flops in a group
     - 2 ``SDFHx1``
     - 3 ``SDFHx1``
   * - gates in a group
     - 18
     - 24
   * - groups
     - 7
     - 29
   * - placed cells with the spares, spares' share
     - 10,933, 1.34%
     - 53,062, 1.53%

The top's mix follows the 363 gates that the FRAME_CYCLES change of release
1.1.1 built, by cell function: ``OA332`` 70, ``INV`` 65, ``AO32`` 50,
``AO21`` 29, ``OA22`` 22, ``OR2`` and ``OA211`` 15 each, ``NAND2`` 14,
``OA331`` 13 and ten other functions with 8 or fewer. A top group holds 4
``OA332x1``, 4 ``INVx1``, 3 ``AO32x1``, 2 ``AO21x1`` and one each of
``OA22x2``, ``OR2x2``, ``OA211x2``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``,
``AND3x1``, ``OAI21x1``, ``OA331x1``, ``OR3x1`` and ``OR4x1``. The register
file stands at the west end of the strip, beside the bank column, and the two
groups nearest it lie within 30 um of its cells. Their 6 flops and 48 gates
hold a change of 4 flops and 40 gates in the proportions of that histogram
(8 ``OA332``, 8 ``INV``, 6 ``AO32``), and any two other groups of the strip
hold the same again.

The slice has had no change of its own, so its mix follows the logic of its
synthesized netlist: ``INV`` 1,794, ``AO32`` 948, ``OA332`` 664, ``FA`` 322,
``AO21`` 247 and the simple gates. A slice group holds 3 ``INVx1``, 3
``AO32x1``, 2 ``OA332x1``, 2 ``AO21x1`` and one each of ``FAx1``,
``NOR2x1``, ``NAND2x1``, ``AND2x2``, ``OR2x2``, ``OA22x2``, ``XOR2x2`` and
``OAI21x1``. The gates are of the low threshold, since a metal-only change
cannot swap a cell's flavour, and the flops are regular, like the design's.

Each bit of the ID register's revision field is driven by a tie cell of its
own (``u_register_file.u_revision_bit_N.g_tie.u_tie``), and a tie cell of the
other value (``revision_alternate_N``) is fixed beside it, the eight pairs in
one row by the register file. A bit is changed by moving its net from the one
cell to the other in the metal layers.

``make LEVEL-spares`` checks the final DEF of a level, the revision ties and
their partners among it, and writes the spare report
(``build/LEVEL/reports/spares.txt``: instance, cell, group and place of every
spare and revision tie) that a metal-only change starts from.

Measured outlines
-----------------

The outlines below are those of the layouts built by the flow, the slice's
from *Slice floorplan, third run*. The slice's outline counts the gaps
between stacked SRAM rows as free area and sizes the channel for the rest at
52%. The SRAM rows of each column stand six M4 tracks (0.288 um) apart, which
still leaves the router access to the lowest pin of the upper SRAM, and each
SRAM origin lies on the 0.048 um pitch of the M4 tracks. The top's
utilization counts the strip's rows alone, after synthesis and before scan.

.. list-table::
   :header-rows: 1

   * - Item
     - Measured
   * - slice outline
     - 84.672 x 141.75 um
   * - slice channel between the macro columns
     - 18.17 um
   * - gap between SRAM rows in a slice
     - 0.288 um
   * - slice utilization at the floorplan
     - 51.6%
   * - die
     - 380.16 x 240.84 um
   * - band of port buffers above the slices
     - 3.78 um
   * - channel between slices
     - 10.37 um
   * - strip height
     - 92.88 um
   * - top utilization at the floorplan
     - 22.0%

Budgets
=======

Clock insertion and skew
------------------------

The core clock must reach every flop and macro within 600 ps of the block pin,
so that the shader clusters and the memory fabric can balance to it, and
within 350 ps of the slice's clock pin inside a slice. Skew is at most 100 ps
across the block and 80 ps within a level, counted over every flop, latch and
macro clock pin. The slice's own tree spreads its sinks over 64 ps at SS
(166 to 230 ps after its pin, macros first), so across the block the four
slice pins may lie at most about 36 ps apart, and the top's own sinks must
fall inside the slices' window.

The split below is measured by the project's clock check on the routed top
and slice of the release run (*Release, second run*), with extracted wires.
``clk`` and ``test_clk`` enter together on the west edge and run 146 um down
the margin beside slice 0 to the clock root at the strip's north-west corner.
The tree is built of low-threshold buffers. Slice 3's branch is the longest,
about 330 um to its pin, and the near branches wait at the root.

.. list-table::
   :header-rows: 1

   * - Part
     - SS
     - FF
   * - ``clk`` pin to the four slice clock pins
     - 260 to 277 ps
     - 156 to 182 ps
   * - inside a slice, pin to its sinks (SRAMs first)
     - 166 to 230 ps
     - 85 to 127 ps
   * - ``clk`` pin to the sinks of the four slices
     - 426 to 507 ps
     - 240 to 310 ps
   * - ``clk`` pin to the top's own registers and latches
     - 440 to 498 ps
     - 259 to 311 ps
   * - of these, the handshake registers
     - 445 to 457 ps
     - 261 to 283 ps
   * - of these, the lockup latches on the slices' branches
     - 450 to 488 ps
     - 259 to 285 ps
   * - ``clk`` pin to the top's SRAMs
     - 423 to 489 ps
     - 256 to 302 ps
   * - core insertion, any sink
     - 507 ps
     - 311 ps
   * - skew within the top, over every sink
     - 75 ps
     - 55 ps
   * - skew across the block
     - 84 ps
     - 71 ps
   * - ``test_clk`` pin to the divider's flops
     - 91 to 110 ps
     - 53 to 63 ps
   * - ``test_clk`` pin through the divider to any register
     - at most 643 ps
     - at most 380 ps

Each slice pin's driver is moved up its branch and sized so that the pin
arrives 196 ps (SS) and 103 ps (FF) before the mean arrival of the top's
registers, which puts the slice's window over the top's own sinks. The top's
lockup latches and the four handshake registers hang on the slices'
branches. The tree stage brings each such leaf to the top registers' mean on
the placement's wire estimates, with buffers ahead of an early leaf and a
driver moved up the branch for a late one. The handshake registers stand in
the band, up to 150 um from their slice's clock pin, where those estimates
read 45 to 80 ps later than the extracted routes, so the repair on the routed
layout balances these leaves once more on the extracted routes, to within
10 ps of the registers' mean at SS. The top's SRAMs take an early branch about 25 ps ahead of the
registers, for the hold of their inputs. The slice's figures include its
port's driving cell, which the top's tree replaces, so the sum counts that
cell's 25 to 30 ps twice and errs late.

Shift clocks and lockup latches
-------------------------------

Every shift clock reaches its registers within 710 ps of ``test_clk``,
through the divider. Each phase's arrivals must end at least 2 ns before the
next phase's begin. A register's shift insertion is its functional insertion
plus the divider's path to its multiplexer less the ``clk`` path to the same
input. With both clocks entering at one root, phase 0 reaches the top's
sinks 550 to 639 ps after ``test_clk`` at SS where ``clk`` reaches them 423 to
498 ps after its pin, and in the release run the shift clocks reach their registers
at most 643 ps after ``test_clk`` at SS (380 ps at FF). The phases are 2.5 ns
apart, and each phase's arrivals spread over at most 89 ps at SS, so each
ends at least 2.394 ns before the next begins (2.425 ns at FF).

With ``clk`` at the south centre instead, a tree of the same buffers reached
every sink within 418 ps but the shift clocks only at 871 ps, since
``test_clk`` ran about 430 um to the multiplexers. That structure was tried
on the clock tree and set aside.

Hold across a lockup latch has the same 2.5 ns less the skew between the
launching and receiving trees, never less than 2,500 - 710 = 1,790 ps. Hops
within one phase are ordinary hold paths with at most 80 ps of skew within a
level and 100 ps across it, as from the top's chains to slice 0.

Port budgets
------------

The block's budgets are 500 ps each way on the vertex and index ports, 400 ps
on AXI, 2.25 ns on the register port and 4 ns on the scan ports. They count
from the mean clock arrival at the registers behind the ports. Between the
north pins and the slice pins the top adds a ``BUFx4`` under each pin and a
few um of wire, at most 60 ps at SS (*Top port band, first run*), so a slice's
``vtx_*`` and ``idx_*`` ports get 650 ps each way, the 500 ps outside plus up
to 150 ps at the top, which leaves 350 ps inside the slice. Other slice ports get
700 ps each way and the scan ports 4 ns in shift, against the slice's own
clock.

In capture a slice keeps the same allowance inside itself as in func, at most
350 ps from a port to a register or from a register to a port. The top's
windows between phases are as short as 2.5 ns, from slice 3 (phase 3) to the
top (phase 0) and from the top to slice 1 (phase 1), and this allowance lets
them compose. In capture the top's functional ports are timed against the
phase clock of the register behind them, with 4 ns each way.

Static IR drop
--------------

The limit is 3% per rail at 1.25 times the power of each of two workloads, the
small-triangle list stream at full rate and scan shift with 50% data
toggling. Static drop is linear in current, so the limit at the measured power
is 3 / 1.25 = 2.4%. Drops add through the hierarchy, and the 2.4% is shared as
2.1% for the top's grid from the bumps to the slice pins and 0.3% inside a
slice, which is fed over its M6 pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (estimate)
   * - SRAM, 24 x 3.0 + 4 x 1.5 + 2 x 2.5 mW
     - 83 mW
   * - logic and clock
     - about 27 mW
   * - block, functional workload
     - about 110 mW, about 1.4 W/mm2 at 1.25 times
   * - bumps on the die at a 50 um pitch
     - 8 x 4, of which 16 VDD
   * - power per VDD bump
     - 110 / 16 = about 7 mW

The top's share is the tighter one, and scaling the kit's measured case gives
1.9% to 2.8% for it, so the VDD bumps sit over the macro columns, the pads are
modelled as feed points, and a first grid analysis with the real bump map is
made on the first placed top. The SRAM figures are added to every instance in
both workloads, which overstates the shift workload.

Leakage
-------

SLVT cells are at most 28% of the cells at each level, about 6,700 per slice
and 3,900 at the top on the estimated cell counts.

Throughput and latency
----------------------

One primitive leaves the block per cycle on meshes that share vertices, with
two tile updates per cycle. The top bench prints ``FIGURE prims_per_kcycle
N``, the primitives written per 1,000 cycles between the first primitive of
the second batch and the last primitive of the second-to-last batch, on an
indexed mesh of small front-facing triangles in which none is culled. A
primitive counts as written in the cycle of the W handshake that carries the
last byte of its record, and *N* is floor(1000 x (count - 1) / (*t*\ last -
*t*\ first)). The limit is 1,000. The slice bench prints ``FIGURE
latency_max_cycles N``, the longest time from index acceptance to the
primitive on the ``prim`` port, over indices accepted while the port stays
ready until their primitive leaves. The limit is 10.


Risks
=====

.. list-table::
   :header-rows: 1

   * - Risk
     - Where the plan meets it
   * - A 256-bit vertex write fans out to six macros, and three 256-bit reads
       converge on the cull arithmetic
     - write registered at the north edge and carried on M5 and M6 over the
       macro columns, copy *k*'s pair in row *k*, reads registered and reduced
       beside each row
   * - The merge of four 160-bit buses crosses the channels under the 600 ps
       insertion cap
     - a 4-entry FIFO below each slice, the merge at the centre of the strip,
       the top tree balanced to the slices' arrivals
   * - The tile-state read-modify-write loop forwards from writes in flight
     - forwarding by tile number from every stage in flight, bank interleave,
       written and tested first at the top
   * - Hold across phase boundaries at chain hops competes with the 2 ns
       separation
     - lockup latches on the launching phase, phase arrivals measured by the
       project's script, ``scan_en`` static while clocks run
   * - ``fakeram`` hold on about 1,600 slice macro inputs
     - early macro clock branch, room for delay cells beside the macro pins
   * - Static IR drop at about 1.4 W/mm2 with each rail's bumps 70 to 100 um
       apart
     - dense M8 and M9 straps, pads as several feed points, VDD bumps over the
       macro columns, gating of the wide registers, an early grid analysis
   * - Output bandwidth of one beat per primitive
     - 24-bit primitive records and 16-bit short entries, checked on strips at
       two updates per primitive
