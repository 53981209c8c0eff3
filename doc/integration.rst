=============================
Alioth-PA integration notes
=============================

Alioth-PA is the primitive assembler of the GPU. It sits between the four
shader clusters, which feed its north edge, and the memory fabric, which takes
its AXI4 writes on the south edge. It is a top level ``alioth_pa`` with four
instances of one hardened slice ``pa_slice``, built in ASAP7 for 1.0 GHz at
the slow corner. Its ports and behaviour are specified in *Alioth-PA
interface*, and its floorplan and clocking in *Alioth-PA plan*.

Release 2.1 is a full-layer revision of the top. A register access that the
core has performed survives a power-on reset and completes once, and the batch
table word holds the first primitive number in bits 20:0. The slice is that of
2.0. Pins, clocks, modes, supplies, outlines and spare groups are those of
2.0, and the spare cells and the revision field of the ID register let a later
change of the metal layers alone fix a small fault of the register file or
frame control and count the revision (section Spare cells).

The figures below come from the release run of 2.1 (*Release 2.1*) on commit
6c986f3, unless another run is named. In that run the sign-off command with
the release bars gave SIGNOFF PASS on both levels, both shift workloads passed
power and static drop, and the project's own checks passed on the final
layouts.

Views
=====

``make handoff`` builds every view below from a clean checkout with the
installed tools, under ``build/handoff/LEVEL/``, after the routed layouts of
both levels. Its ``MANIFEST`` gives the commit, whether the tree was clean,
and the SHA-256 of each file. ``make check-views`` then reads each level's
views back in a fresh timing session for every mode and corner, and fails on
a file that does not read whole, a constraint that matches nothing or an
endpoint that nothing constrains. It also times the top's Liberty view of
each mode against flat timing of both levels' netlists and parasitics at the
top's ports, and fails where the two differ by more than 5% of the port's
clock period.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - File
     - Level
     - Notes
   * - ``LEVEL.gds``
     - both
     - the top's with the slices merged; the SRAMs are black boxes, since the
       kit has no layout for them
   * - ``LEVEL.lef``
     - both
     - abstract: outline, signal pins, obstructions, supply pins
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - both
     - SS (0.63 V, 100 C), TT and FF, each written in a session with that
       corner alone, from the functional constraints without the ports'
       driving cell, so that the view's arcs hold no cell of the chip around
       it
   * - ``alioth_pa_shift_slow.lib``, ``alioth_pa_capture_slow.lib`` and the
       other corners
     - top
     - the same for shift and capture, from the mode's constraints
   * - ``LEVEL.v``
     - both
     - the routed netlist, scan chains stitched
   * - ``LEVEL_slow.spef`` and the other corners
     - both
     - extracted from the routed layout in a session per corner; the kit has
       one set of extraction rules, so the three differ only in rounding
   * - ``LEVEL.func.sdc``, ``.shift.sdc``, ``.capture.sdc``
     - both
     - the constraints of each mode as the timer holds them on the routed
       layout, with each port budget's reference register named, so that they
       read without the project's scripts

The SRAM views are the kit's ``fakeram`` models, which have a typical corner
alone, so every timing figure that passes through a macro, and every power
figure of a macro, is an estimate.

The Liberty views hold the block's 5% on-chip variation in their setup and
hold checks, but the timer writes their clock-to-output arcs at nominal
delay. The chip must therefore derate the views' cell delays by at least 5%
each way, as the top does with the slice's view, and must not derate their
checks again. Timed without that derate, every output reads about 5% of its
clock-to-output delay more slack on both setup and hold than flat timing
gives, and a chip that cannot derate the views must keep that much margin.
The largest case is a scan output (``scan_out[0]``, last column below), whose
clock-to-output runs 1.2 to 1.4 ns at SS from slice 3's last chain flop across
the block to the west edge. In the functional mode the scan outputs carry ordinary
registers of slice 3 (``scan_out[3]`` a bit of its primitive buffer) and are
not timed, but the views still give them arcs. On the functional ports the
largest case was 35.6 ps of hold at ``vtx0_ready`` at SS, on the views of
release 1.0.1.

The shift and capture views relate every arc to ``test_clk``, because a
Liberty view cannot hold the shift-clock divider. They give neither the
division by four nor which ``test_clk`` edge raises a port's phase, so the
chip times each port against its phase as listed under Pins, counting from
the edge that raises that phase. The check times both sides against
``test_clk`` itself, with launch and capture one ``test_clk`` period apart,
so it compares the arcs but not the phase budgets, and its 5% is 125 ps.

``make check-views`` gave these figures in the release run of 2.1, on the
views of the slice and of the top. A difference is the view's slack less flat
timing's, and the last column is the view timed without the derate.

.. list-table::
   :header-rows: 1
   :widths: 12 8 12 10 29 29

   * - Mode
     - Corner
     - Port checks
     - Over 5%
     - Largest difference
     - Without the derate
   * - func
     - SS
     - 2,304
     - 0
     - -6.0 ps, setup at ``vtx3_ready``
     - +72.7 ps, hold at ``scan_out[0]``, 8 over 5%
   * - func
     - FF
     - 2,304
     - 0
     - -3.4 ps, setup at ``vtx3_ready``
     - +39.7 ps, hold at ``scan_out[0]``
   * - shift
     - SS
     - 2,310
     - 0
     - -44.3 ps, hold at ``reg_rst_n``
     - +79.2 ps, hold at ``scan_out[0]``
   * - shift
     - FF
     - 2,310
     - 0
     - -28.7 ps, hold at ``reg_rst_n``
     - +43.1 ps, hold at ``scan_out[0]``
   * - capture
     - SS
     - 2,310
     - 0
     - -44.3 ps, hold at ``reg_rst_n``
     - +79.2 ps, hold at ``scan_out[0]``
   * - capture
     - FF
     - 2,310
     - 0
     - -28.7 ps, hold at ``reg_rst_n``
     - +43.1 ps, hold at ``scan_out[0]``

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 42 22

   * - Edge
     - Layer
     - Pins
     - Ports
     - Clock and budget (func)
   * - north
     - M5
     - 1,172, 293 above each slice
     - ``vtxI_valid``, ``vtxI_ready``, ``vtxI_data[255:0]``, ``vtxI_last``,
       ``idxI_valid``, ``idxI_ready``, ``idxI_data[31:0]``
     - ``clk``, 500 ps each way
   * - south
     - M5
     - 195, at the centre
     - AXI4 write master ``axi_aw*``, ``axi_w*``, ``axi_b*``, and ``rst_n``,
       ``por_n``
     - ``clk``, 400 ps each way; the resets are asynchronous
   * - west
     - M4
     - 89, beside slice 0
     - ``clk``, ``test_clk``, ``reg_clk``, ``reg_rst_n``, the register port
       ``csr_*``, ``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en``,
       ``scan_mode``
     - ``reg_clk``, 2.25 ns each way on ``csr_*``; scan ports 4 ns each way
       in shift and capture

Every stream port has a ``BUFx4`` under its pin in the band of rows above the
slices, and every other switching port a buffer beside its pin, so each input
drives one cell input and each output is driven by a cell. The budgets count
from the mean clock arrival at the block's registers behind the ports. In
shift and capture every functional port is timed against the phase clock of
the register behind it, with 4 ns each way: a slice's stream ports against
that slice's phase, the AXI and reset ports against phase 0.

The slice's own pins, which only the top uses, are on M5: the vertex and
index ports on its north edge, the primitive, position, configuration,
status, reset, clock and scan ports on its south edge. Its ``vtx_*`` and
``idx_*`` ports have 650 ps each way against its clock pin, its other ports
700 ps, and in capture at most 350 ps inside the slice.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - Port
     - Edge
     - Frequency
     - Notes
   * - ``clk``
     - west, above ``test_clk``
     - 1.0 GHz
     - core clock of the top and the slices
   * - ``reg_clk``
     - west
     - 200 MHz
     - register port, asynchronous to ``clk``
   * - ``test_clk``
     - west
     - 400 MHz
     - test only, divided inside into four 100 MHz shift phases

The shader clusters and the memory fabric balance their registers to the
block's insertion. The figures are those of the project's clock check on the
final layouts, with extracted wires, over every flop, latch and macro clock
pin. The ``reg_clk`` figure, over the bridge's 77 register-side flops, comes
from a timing session on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Limit
     - SS
     - FF
   * - ``clk`` pin to the slices' clock pins
     -
     - 284 to 301 ps
     - 163 to 190 ps
   * - core clock insertion, any flop, latch or SRAM of the block
     - 600 ps
     - 532 ps
     - 314 ps
   * - core clock insertion inside a slice, from its pin
     - 350 ps
     - 226 ps
     - 124 ps
   * - skew within the top
     - 80 ps
     - 74 ps
     - 47 ps
   * - skew within a slice
     - 80 ps
     - 59 ps
     - 39 ps
   * - skew across the block
     - 100 ps
     - 87 ps
     - 69 ps
   * - shift clock insertion from ``test_clk``
     - 710 ps
     - 655 ps
     - 380 ps
   * - clearance between shift phases
     - 2 ns
     - 2.414 ns
     - 2.426 ns
   * - ``reg_clk`` to the register bridge's flops
     -
     - 232 to 234 ps
     -

``clk`` and ``test_clk`` run together down the west margin to one root at the
strip's north-west corner, where the shift-clock divider and the six clock
multiplexers stand. A slice's clock pin leads the top's registers by the
slice's own insertion, so that the slice's registers and the top's fall in
one window.


Resets
======

Each reset is held low for at least four cycles of its domain's clock, with
the clock running. Each is synchronized inside by two flops in its own
domain, except while ``scan_mode`` is high, when the tester drives the
synchronized resets from the ports.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Alone, it does this
     - Note for the chip
   * - ``rst_n``
     - resets the core, the slices and the register file; stream ports and
       register accesses wait; the AXI master first completes every accepted
       burst and takes every response
     - may be used at any time
   * - ``por_n``
     - as ``rst_n``, but the AXI master drops its VALIDs by the fourth
       ``clk`` edge and forgets every outstanding burst
     - joined to the memory fabric's power-on reset
   * - ``reg_rst_n``
     - resets the register bridge; the core keeps running
     - an access in flight may or may not complete

*Alioth-PA interface*, section Resets, gives the behaviour in full.


Test
====

The block has four scan chains. Chain *j* runs from ``scan_in[j]`` through the
top's own flops (phase 0), slice 0 (phase 0), slice 1 (phase 1), slice 2
(phase 2) and slice 3 (phase 3) to ``scan_out[j]``, with a lockup latch at
each phase crossing and wherever a chain passes between the top's core and
register-port trees. Each slice's handshake register at the top shifts on
that slice's phase, just ahead of the slice.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - chains
     - 4, ``scan_in[j]`` to ``scan_out[j]``
   * - flops a chain, the whole block
     - 5,520, 5,522, 5,522, 5,522
   * - of these, at the top
     - 2,832, 2,834, 2,834, 2,830, the 87 spare flops among them
   * - of these, in each slice
     - 672, 672, 672, 673, the 14 spare flops among them
   * - lockup latches
     - 5 a chain, 20 in all
   * - shift clock
     - ``test_clk`` at up to 400 MHz, each phase at 100 MHz
   * - shift simulation of the routed netlists, four phases
     - every chain loaded and unloaded with no mismatch
   * - ``scan_en`` tree
     - at most 24 loads a net

The tester runs this sequence:

#. With ``scan_mode`` and ``scan_en`` low, it gives at least two ``test_clk``
   cycles, which clear the shift-clock divider.
#. It stops ``test_clk``.
#. It raises ``scan_mode`` and ``scan_en``.
#. It restarts ``test_clk``. Edge *m* from the restart raises phase *m* mod
   4, so phases 0, 1, 2 and 3 rise in chain order, 2.5 ns apart, and every
   four edges shift each chain by one bit.
#. For a capture it stops ``test_clk`` after a multiple of four cycles, lowers
   ``scan_en``, gives four cycles, in which phases 0 to 3 each capture once in
   that order, stops again, raises ``scan_en`` and restarts to unload.

``scan_en`` and ``scan_mode`` change only while ``test_clk`` is stopped; they
are held by case analysis in every mode and never timed. While ``scan_mode``
is high the resets come straight from their ports, and the AXI and
vertex-side outputs follow the scan data, so the chip keeps the memory fabric
and the shader clusters away from them in test.


Spare cells
===========

Both levels hold groups of spare cells on a grid over their logic area, so
that a change of the metal layers alone can be built from them. Every input
of a spare is tied low by its group's tie cell and every output is open. The
spare flops are scan flops on the core clock tree and in the chains (phase 0
at the top), so a flop taken into use is clocked and scan-tested without a
new clock net. Each level's spare report, ``LEVEL.spares.txt`` among the
hand-off views, lists every spare with its cell, group and place.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``pa_slice``
     - ``alioth_pa``
   * - groups, cells in a group
     - 7, 20 and a tie
     - 29, 27 and a tie
   * - spare flops, gates
     - 14, 126
     - 87, 696
   * - share of the placed cells, of cell area
     - 1.34%, 1.08%
     - 1.52%, 1.24%
   * - farthest logic cell from a group
     - 15.3 um (at most 20)
     - 25.4 um (at most 30)

The ID register reads 0x41504102: bits 31:8 are the block code 0x415041 and
bits 7:0 the revision, 0x02 in this release. Each revision bit is driven by
its own tie cell, with a tie cell of the other value fixed beside it
(``revision_alternate_N``), so the revision is changed in the metal layers
alone.

Power
=====

Supply enters on the M9 mesh from bumps on a 50 um pitch, alternating VDD and
VSS, 8 x 5 over the die, with 12 of the 20 VDD bumps over the slices' macro
columns (``flow/alioth_pa.bumps.toml``, made from the top's grid by
``flow/bump_map.py``). Each bump is modelled as the points of the M9 straps
under its 16 um pad. The top's abstract gives VDD and VSS as pins of the M8
and M9 mesh. A slice brings its supply out as pins on M6, which the top's M7
straps join to the mesh.

The static IR-drop limit is 3% per rail at 1.25 times each workload's power,
so 2.4% at the measured power, shared as 2.1% for the top's grid down to the
slice pins and 0.3% inside a slice.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Limit
     - Functional
     - Shift
   * - power, whole block
     -
     - 190.7 mW
     - 105.4 mW
   * - power, one slice
     -
     - 37.63 mW
     - 21.68 mW
   * - static drop at the top, VDD
     - 2.1%
     - 1.29%
     - 0.74%
   * - static drop at the top, VSS
     - 2.1%
     - 1.41%
     - 0.80%
   * - static drop inside a slice, VDD
     - 0.3%
     - 0.18%
     - 0.10%
   * - static drop inside a slice, VSS
     - 0.3%
     - 0.19%
     - 0.10%

The functional workload is the small-triangle list stream at full rate and
the shift workload scan shift with 50% data toggling. The SRAMs count at the
requirements' fixed figures (3.0 mW for a 64x256, 1.5 mW for a 256x64,
2.5 mW for a 256x128, at 1 GHz) in both workloads, which overstates shift. At
the top each slice counts at its own sign-off power: the functional run's in
the functional workload, and in the shift workload the figure of the slice's
own shift run, which make writes from that run's report before the top's
(``flow/shift_power.py``), 21.68 mW.


What was not checked
====================

* The SRAMs have typical views alone, so their timing is derated by 10% at
  every corner and their power is a fixed figure: every figure through a
  macro is an estimate.
* The GDS holds the SRAMs as black boxes, so DRC and LVS do not see inside
  them.
* Dynamic IR drop and electromigration were not analysed; the kit gives no
  current limits.
* The views of the test modes relate every arc to ``test_clk``, so the
  hand-off check compares their arcs with flat timing but not each shift
  phase's budget (section Views).
* Five mutants survive at the top's bench. They are listed in the README with
  the reason why no test at the ports catches them; those reasons come from
  reading the RTL and are not proofs.
