Top clock tree, third run
=========================

The first routed top, in *Top route, first full sign-off*, missed every clock figure but the phase
separation: 190 ps of skew within the top at SS (99 ps over flops alone), 203 ps across the block and
922 ps of shift insertion. This run changes the structure of the top's clock tree and the place where
``clk`` enters.

Causes
------

* The SRAMs' branches fell back to the net just behind the core multiplexer when no tree net lay within
  25 um of them, so three buffers hung on that net by wires of 150 to 200 um. Its stage took about
  100 ps, it slowed the whole tree, and the SRAMs arrived anywhere from 295 to 463 ps.
* The slices' pins were balanced by the timing view's insertion, while the rest of the top grew later
  by the SRAMs' wires, so the slices' registers led the top's.
* With ``clk`` at the south centre and ``test_clk`` at the west edge, ``test_clk`` ran about 430 um to
  the multiplexers, and the tree builder also delayed the divider's outputs to balance them, so the
  multiplexers saw the shift clocks about 520 ps after ``test_clk`` against 5 to 50 ps for ``clk``.
* The lockup latches and handshake registers hang on the slices' branches, which the tree builder
  balances to the slices' pins, and came about 40 ps before the top's other registers.

Changes
-------

``clk`` now enters on the west edge 1 um above ``test_clk``. The divider and all six multiplexers are
moved beside it, and the legaliser puts them at the strip's north-west corner, where both clocks arrive
after 146 um. The tree is built of LVT buffers, and trunks are priced on M6 and M7, where the router
lays them. Each SRAM group is fed from the nearest tree net whose arrival, with its buffer, comes 25 ps
(``MACRO_CLOCK_LEAD``, 60 before) before the mean of the top's registers, within 120 um. Each slice
pin's driver is moved up its branch and sized so that the pin leads the mean of the top's registers by
196 ps at SS and 103 ps at FF. The top's sinks on the slices' branches get buffers ahead of their
leaves, which bring them within 10 ps of that mean. Each new step runs only where the level's settings
name it, so the slice's settings take the script's former path: the slice's clock-tree stage, run with
this script in a scratch folder, wrote a DEF identical to that of the slice in the build.

Structures compared at the clock-tree stage, SS, same buffers and SRAM branches:

=========================================  ======================  ======================
Figure                                     ``clk`` at south centre ``clk`` beside test_clk
=========================================  ======================  ======================
core insertion, any sink                   418 ps                  563 ps
shift insertion                            871 ps                  674 ps
skew within the top, across the block      102 and 125 ps          81 and 114 ps
=========================================  ======================  ======================

The south-centre structure misses the shift limit by 161 ps, so the west-edge one was kept, and the
skew was then closed on it.

Results
-------

Before: the clock-tree stage of the current RTL in the present flow, and the figures of *Top route, first
full sign-off* at the final stage. After: this flow. Figures from ``make alioth_pa-clocks``; the final
ones with ``CLOCK_STAGE=final CLOCK_SPEF=build/alioth_pa/final.spef``.

=====================================  =============  =============  ============  =============
Figure (limit)                         Before, tree   After, tree    Before, final After, final
=====================================  =============  =============  ============  =============
core insertion, SS (600 ps)            484 ps         526 ps         433 ps        511 ps
core insertion, FF                     302 ps         316 ps         not recorded  306 ps
skew within the top, SS (80 ps)        201 ps         60 ps          190 ps        59 ps
of which flops and latches, SS         119 ps         60 ps          99 ps         58 ps
skew within the top, FF (80 ps)        121 ps         44 ps          97 ps         45 ps
skew across the block, SS (100 ps)     201 ps         99 ps          203 ps        100 ps
skew across the block, FF (100 ps)     121 ps         79 ps          not recorded  74 ps
slice clock pins, SS                   208 to 214 ps  285 to 292 ps  not recorded  269 to 277 ps
slice clock pins, FF                   119 to 131 ps  164 to 187 ps  not recorded  158 to 177 ps
shift insertion, SS (710 ps)           957 ps         680 ps         922 ps        653 ps
shift insertion, FF                    562 ps         383 ps         not recorded  370 ps
phase separation, SS (2 ns)            2.34 ns        2.38 ns        2.29 ns       2.39 ns
phase separation, FF (2 ns)            2.37 ns        2.41 ns        not recorded  2.42 ns
hold cells added at the tree           2,495          1,143          n/a           n/a
=====================================  =============  =============  ============  =============

Every clock is in the table: ``clk`` and its multiplexer outputs as the core clock, ``test_clk`` and the
four phases as the shift clocks. ``reg_clk`` reaches 79 sinks of the register bridge through its own
multiplexer, with about 2 ps of skew by the tree builder, and the check does not judge it.

With the smaller lead, the SRAM inputs' worst hold at FF is 25.3 ps on the final layout (55.3 ps at the
tree, against 27.5 ps at the tree with a lead of 60). The worst path through an SRAM's read data has
39.4 ps of setup slack at SS on the final layout (83.0 ps at the tree, 84.4 ps before), and the worst
setup into an SRAM input 53.8 ps. These are the flow's timing with the SDC's derates.

The final layout has 52,212 cells and 8,283 um2 of cell area, one global-route edge over by one track
and no router violations. Setup at SS misses at one end by the flow's timing, by 144.8 ps: the scan
input's path to the SI pin of the register bridge, which also misses in the first full sign-off. The
worst slack of every path group is +5.8 ps at SS, and hold meets at SS and FF (+14.6 and +6.6 ps).

Commands: ``make LEVEL=alioth_pa final THREADS=4`` and ``make LEVEL=alioth_pa clocks`` at both stages,
after ``make pa_slice-clocks CLOCK_STAGE=final CLOCK_SPEF=build/pa_slice/final.spef``, then
``signoff run signoff/alioth_pa.toml --only clocks,slack -j 2``.

What failed or went unchecked
-----------------------------

* Across the block the skew is exactly 100 ps at SS on the final layout, with no margin. The slice's
  sinks alone spread over 86 ps, so the four slice pins must lie within about 14 ps; they lie within
  8 ps at SS and 19 ps at FF. The slice's figures include its port's driving cell, which the top's
  tree replaces, so the sum counts about 25 to 30 ps twice, late.
* The slice fails its own clock check (86 ps of skew within the slice against 80).
* The sign-off's clocks and slack groups were started on the final layout; the report of this run
  gives their state.
* The floorplan targets check still expects ``clk`` on the south edge.
