Top clock tree, stream port reference
=====================================

The clock tree stage of ``alioth_pa`` was run again on the current detailed placement (*Top placement on
the routed slice*) to find a reference for the slices' vertex and index ports that lets the stage close
hold. The stage script and settings were those of the repository; only the functional constraints changed
between trials. Figures are from the stage's own timing on placement estimates, with clock wires estimated
as M5, at SS and FF.

Cause
-----

The vertex and index ports of slice *n* were timed against ``clk_slice<n>`` from the mean arrival of the
top's registers on that clock. The top has no flop on a slice's clock, so that reference counted from about
25 ps, while on the worst path at SS the slice's clock pin is reached at 209 ps and the slice's view asks
107 ps of hold behind it. The ports reach the slice pins over wire alone (*Alioth-PA plan*, *Port
budgets*), and hold repair can put no cell on these nets, so 876 ends stayed up to 280 ps short at SS and
184 ps at FF. The ready outputs failed setup against the same early reference by up to 193 ps.

Trials
------

Three versions of the functional constraints were run on the same placement, each from its own copy of the
repository, so the tree is the same in all three.

* Baseline. The committed constraints.
* Slice clock pin. Each slice's stream ports against ``clk_slice<n>`` with ``-reference_pin
  u_slice<n>/clk`` once the tree is built. This counts from the slice's pin, ahead of the registers behind
  it by the slice's own insertion, so it is pessimistic for hold and optimistic for setup by that much.
* Core clock. The stream ports of every slice against ``[at_mean_arrival clk_core]``, as the write master
  already is. The tree balances the top's core registers to the slices' registers, so their mean stands for
  the mean arrival at the slices' input registers, from which *Port budgets* counts.

With the slice clock pin, 886 ends still missed hold at SS after repair, by up to 144.5 ps at
``u_slice3/vtx_data[2]``, since the stream wires take no cell. A third form, counting from the clock pin of
the block itself, was not run. It sets the data earlier still than the baseline and cannot help hold.

Results
-------

=========================================  ===================  ===================  ===================
Figure                                     Baseline             Slice clock pin      Core clock
=========================================  ===================  ===================  ===================
hold WNS at SS before repair               -277.0 ps            -138.2 ps            -63.5 ps
hold WNS at FF before repair               -181.5 ps            -98.2 ps             -39.1 ps
failing hold ends at SS before repair      952                  952                  72
setup WNS at SS after repair               -192.6 ps            -93.2 ps             -51.6 ps
setup failing ends at SS after repair      98                   109                  49
hold WNS at SS after repair                -280.5 ps            -144.5 ps            +4.1 ps
hold WNS at FF after repair                -183.5 ps            -101.8 ps            -7.5 ps
failing hold ends at FF after repair       876                  980                  133
setup WNS at FF after repair               +120.3 ps            +218.5 ps            +237.5 ps
hold cells added                           2,905                2,232                2,181
cells after repair                         48,475               48,000               47,812
cell area after repair                     8,013.4 um2          8,014.0 um2          8,005.3 um2
=========================================  ===================  ===================  ===================

The clock arrivals below are midway between early and late, read from the core clock trial after repair,
and the baseline agrees within 3 ps.

=========================================  ===================  ===================
Clock pins                                 SS                   FF
=========================================  ===================  ===================
slice clock pins                           181.0 to 190.0 ps    95.5 to 114.3 ps
core registers, 11,133 flops               356.8 to 405.5 ps    191.8 to 240.8 ps
core registers, mean                       374.0 ps             211.0 ps
core register spread                       48.7 ps              49.0 ps
SRAM clock pins, six                       370.1 to 400.5 ps    210.6 to 240.8 ps
=========================================  ===================  ===================

With the core clock, the stream ports were timed again after repair, with the constraints read once more:

=========================================  =========  =========  =========  =========
Stream ports, slack in ps                  Slice 0    Slice 1    Slice 2    Slice 3
=========================================  =========  =========  =========  =========
inputs, hold at SS                         +27.6      +34.1      +35.7      +23.8
inputs, hold at FF                         -14.1      +4.2       +5.2       -18.2
inputs, setup at SS                        +181.7     +180.8     +186.7     +185.9
outputs, hold at FF                        +57.7      +46.7      +45.8      +63.9
outputs, setup at SS                       +113.9     +124.2     +136.8     +113.2
=========================================  =========  =========  =========  =========

Change
------

The core clock trial changes the stream group of the functional constraints as follows::

  # vertex and index streams, wired straight to the slices. The slices' input registers behind them are
  # balanced to the top's core registers, and the top has no register on a slice's clock, so they count
  # from the core clock's mean arrival
  set outside [at_mean_arrival clk_core]
  foreach slice {0 1 2 3} {
    set stream_inputs ...

The line ``set outside [at_mean_arrival clk_slice$slice]`` inside the loop goes. The budgets stay 500 ps
for the maximum and 0 for the minimum. The change was then made in ``constraints/alioth_pa.func.sdc``.
With ideal clocks the top's synthesis and placement came out the same as in *Top placement on the routed
slice* (+37.4 ps), since the core clock and the slice clocks arrive alike before the tree.

What remains
------------

On slices 0 and 3 the stream inputs still miss hold at FF by up to 18 ps. Their clock pins are reached
about 18 ps later than those of slices 1 and 2, the reference register's early arrival is 186 ps against a
mean of 211 ps, and the slice's view asks 75 ps of hold behind the pin. Hold repair cannot add delay on
these wires, so the margin has to come from the clock: the slices' pins a little earlier, or the slice's
own hold at its stream inputs repaired with a margin. The figure moved by about 10 ps between the stage's
report and a second reading, since the reference register is picked again after repair.

Setup at SS misses by 51.6 ps on 49 ends, all in the binner's update stage, as in the first trials. The SRAM
clock pins arrive 14 ps after the core registers' mean on average, not 60 ps ahead as ``MACRO_CLOCK_LEAD``
asks. The slew misses on ``vtx3_valid`` and three other port nets stay.

Not checked
-----------

Sign-off was not run, so it is not known whether its port and clock checks accept a core clock reference on
ports that the slices capture. The shift and capture constraints were not changed. In capture the stream
ports of slices 1 to 3 count from phase clocks that reach no top register, which is the same fault. The
slice registers' own mean arrival was not measured, since the top sees the slice only through its view,
whose clock insertion at SS runs from 106 to 252 ps. Routing and flat timing were not reached.
