First synthesis
===============

Both levels were synthesized with ``make synth`` at the slow corner (SS, 0.63 V, 100 C), from the RVT, LVT
and SLVT libraries, against the functional constraints, with ``TILE_BANKS`` at 4. The slice RTL was that of
commit 7226df9. The top RTL was not yet committed: ``sha256sum`` of its sources in the order of
``designs/alioth_pa.json``, hashed again, gave 89b98f2959cc. The figures feed the choice of ``TILE_BANKS`` and the slice
outline.

Results
-------

===========================  ==========  ==========  ===========  ================  ===============
Level                        Cells       Registers   Cell area    SRAM macros       Worst slack
===========================  ==========  ==========  ===========  ================  ===============
``pa_slice``                 7,985       2,674       1,321 um2    6 (9,104 um2)     -84 ps
``alioth_pa``, slices aside  50,289      12,711      7,872 um2    6 (5,504 um2)     -212 ps
whole, 4 slices and the top  82,229      23,407      13,158 um2   30 (41,922 um2)
===========================  ==========  ==========  ===========  ================  ===============

Cells are standard cells and count one inverter beside nearly every register, since the kit's flip-flops
give only QN and registers keep their polarity. The worst slack is that of the synthesis report, with ideal
clocks and wires by fan-out, before any repair. By the synthesizer's estimate of the layout, the slice meets
1 ns with 4 ps to spare and the top misses it by 30 ps. SLVT cells are 7.9% of the slice and 11.0% of the
top.

The slice's worst paths run from the SRAM read data into the outcode registers of the cache rows and
through the assembler's products (``u_assembler.product_a``). The top's run through the binner's flag rows
(``u_binner.u_flags``) and its walk, and through the drain of the staging buffers.

Against the plan
----------------

The whole holds 82,229 cells against the planned 110,000. The slice is a third of its estimate of 24,000,
and the top is about 3.6 times its estimate of 14,000. The top's limit file plans 28,000 cells, which the
size check allows up to 42,000 with buffers and ties aside, so the top's 50,289 cells are at risk there.
At 52% utilization the slice's cell area alone needs about 2,540 um2 besides the macros.

Not checked
-----------

No layout timing was taken from this run. The top's paths into and out of the slices rest on the
synthesizer's guess for a black box without a timing view.
