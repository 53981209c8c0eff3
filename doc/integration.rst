=============================
Alioth-PA integration notes
=============================

Alioth-PA is the primitive assembler of the GPU. It sits between the four
shader clusters, which feed its north edge, and the memory fabric, which takes
its AXI4 writes on the south edge. It is a top level ``alioth_pa`` with four
instances of one hardened slice ``pa_slice``, built in ASAP7 for 1.0 GHz at
the slow corner. Its ports and behaviour are specified in *Alioth-PA
interface*, and its floorplan and clocking in *Alioth-PA plan*.


Hand-over
=========

The Makefile builds every view below from a clean checkout with the installed
tools.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Notes
   * - abstract LEF
     - slice
     - outline, signal pins on the north and south edges, obstructions on
       M1 to M6, supply pins on M6
   * - Liberty
     - slice
     - one per corner, SS (0.63 V, 100 C), TT (0.70 V) and FF (0.77 V)
   * - GDS
     - top and slice
     - the top with the slices and macros merged
   * - netlists
     - top and slice
     - final, after any ECO, with the scan chains stitched
   * - SPEF
     - top and slice
     - one per corner
   * - SDC
     - top and slice
     - one set per mode, ``func``, ``shift`` and ``capture``
   * - scripts
     - both
     - the synthesis, floorplan, power grid, placement, clock tree, routing
       and ECO stages that build the views

The SRAM views are the kit's own ``fakeram`` models, which have a typical
corner only, so every figure that passes through a macro is an estimate.


Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Frequency
     - Notes
   * - ``clk``
     - south, centre
     - 1.0 GHz
     - core clock, at most 600 ps of insertion to any register or macro
   * - ``reg_clk``
     - west, above the strip
     - 200 MHz
     - register port, asynchronous to ``clk``
   * - ``test_clk``
     - west, above the strip
     - 400 MHz
     - test only, divided inside into four 100 MHz shift phases
   * - ``rst_n``, ``por_n``
     - south, centre
     - asynchronous
     - core resets, synchronized inside
   * - ``reg_rst_n``
     - west, above the strip
     - asynchronous
     - register-domain reset, synchronized inside

``por_n`` is connected to the memory fabric's power-on reset, because it
resets the AXI master at once. ``rst_n`` lets the AXI master complete its
bursts before it enters reset, so it may be used at any time. The length of
each reset pulse is given in *Alioth-PA interface*, section Resets.

The shader clusters and the memory fabric balance their registers to the
block's insertion delay. The port budgets count from the mean clock arrival at
the block's registers behind the ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Estimate
     - Measured
   * - core clock, block pin to any register or macro
     - 600 ps
     - about 500 ps
     - 230 to 433 ps at SS (run top_route_1)
   * - core clock skew across the block
     - 100 ps
     -
     - 203 ps at SS, open (run top_route_1)
   * - shift clocks, ``test_clk`` to any register
     - 710 ps
     - 620 to 700 ps
     - 922 ps at SS, open (run top_route_1)


Port timing
===========

.. list-table:: Block ports
   :header-rows: 1

   * - Ports
     - func
     - shift
     - capture
   * - ``vtxI_*``, ``idxI_*``
     - 500 ps each way
     - not timed
     - 4 ns each way
   * - ``axi_*``
     - 400 ps each way
     - not timed
     - 4 ns each way
   * - ``csr_*``
     - 2.25 ns each way
     - not timed
     - 4 ns each way
   * - ``scan_in``, ``scan_out``
     - not timed
     - 4 ns each way
     - 4 ns each way

In capture each functional port is timed against the phase of the register
behind it. ``scan_en`` and ``scan_mode`` are static and set by case analysis.

.. list-table:: Slice ports
   :header-rows: 1

   * - Ports
     - func
     - shift
     - capture
   * - ``vtx_*``, ``idx_*``
     - 650 ps each way
     - not timed
     - at most 350 ps inside the slice, as in func
   * - other functional ports
     - 700 ps each way
     - not timed
     - at most 350 ps inside the slice, as in func
   * - ``scan_in``, ``scan_out``
     - not timed
     - 4 ns each way
     - not timed

The slice budgets are against the slice's own clock pin.


Scan
====

The block has four chains. Chain *j* runs from ``scan_in[j]`` through the top
and slices 0 to 3 to ``scan_out[j]``, and its length comes with the netlists.
The tester runs this sequence:

#. With ``scan_mode`` and ``scan_en`` low, it gives at least two ``test_clk``
   cycles, which clear the shift-clock divider.
#. It stops ``test_clk``.
#. It raises ``scan_mode`` and ``scan_en``.
#. It restarts ``test_clk``. Edge *m* from the restart raises phase *m* mod
   4, and every four edges shift each chain by one bit.
#. For a capture it stops ``test_clk`` after a multiple of four cycles, lowers
   ``scan_en``, gives four cycles, stops again, raises ``scan_en`` and
   restarts to unload.

``scan_en`` and ``scan_mode`` change only while ``test_clk`` is stopped. While
``scan_mode`` is high the resets come straight from their ports, and the AXI
and vertex-side outputs follow the scan data, so the chip keeps the memory
fabric and the shader clusters away from them in test.


Power
=====

Bumps sit on a 50 um pitch, alternating VDD and VSS, fed on M9, with the VDD
bumps over the slices' macro columns. The static IR-drop limit is 3% per rail
at 1.25 times the power of each workload, shared at the measured power as 2.1%
for the top and 0.3% inside a slice.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
   * - die
     - 450 x 225 um
     - 381.83 x 239.49 um (run top_route_1)
   * - bumps
     - 8 x 4, 16 VDD
     - 8 x 5, 20 VDD, 12 of them over the macro columns (``flow/alioth_pa.bumps.toml``)
   * - power, small-triangle list stream at full rate
     - about 110 mW, 83 mW of it SRAM
     - 190.4 mW, 178.3 mW of it the slices and SRAMs (run top_route_1)
   * - power, scan shift with 50% data toggling
     - below the functional figure, SRAM figures included
     - 169.1 mW, each slice counted at its functional 37.6 mW (run top_route_1)
   * - power per VDD bump, functional
     - about 7 mW
     - 9.5 mW over 20 VDD bumps (run top_route_1)
   * - worst static IR drop, top and slice, functional
     - within 2.1% and 0.3%
     - 2.82% and 0.21% on VDD (runs top_route_1 and slice_route_4)
   * - worst static IR drop, top and slice, shift
     - within 2.1% and 0.3%
     - 2.74% and 0.10% on VDD (runs top_route_1 and slice_route_4)

The SRAM power is taken from fixed figures per macro (3.0 mW for a 64x256,
1.5 mW for a 256x64, 2.5 mW for a 256x128, each at 1 GHz) and added to every
instance in both workloads.


Open items
==========

* The top misses its 2.1% share of static drop in both workloads, and the
  clock skew and shift-clock insertion budgets; ``signoff/pending`` has the
  figures.
* The vertex and index ports reach the slices over wire alone, and sign-off
  asks for a buffer at every switching port, so their place and budgets may
  still change.
* The block is not signed off until one sign-off run passes at every level;
  the slice passes, the top does not yet.
