Power grid, first estimate
==========================

The first static IR drop of ``alioth_pa`` was estimated on its placed database (*Top placement on the routed
slice*), fed at the real bump map, and that of ``pa_slice`` on its routed database (*Slice route, third
run*), fed over its M6 supply pins as the top feeds them. Both ran OpenROAD's ``analyze_power_grid`` at the
typical corner (0.70 V), with ``make pa_slice-power_estimate alioth_pa-power_estimate``. All figures are
estimates.

What it rests on
----------------

========================================  ==================================================================
Input                                     Value
========================================  ==================================================================
bump map                                  16 um pads on a 50 um pitch, 8 x 4 over the die, 16 of each rail,
                                          12 VDD pads over the slices' macro columns, each pad fed at three
                                          points on every M9 strap of its net under it (78 VDD and 72 VSS
                                          points)
SRAMs                                     the requirements' figures on every instance: 3.0 mW a
                                          ``fakeram7_64x256``, 1.5 mW a ``fakeram_256x64``, 2.5 mW a
                                          ``fakeram_256x128``
cells                                     Liberty power at TT of the layout's cells, every net toggling in
                                          20% of the cycles, clocks at their periods; no workload activity
slice cells                               with the slice's clock tree and extracted wires
top cells                                 with placement estimates and no clock tree yet
M8 and M9 resistance                      the extraction rules' 8.4e-3 and 8.9e-3, which the platform lacks
========================================  ==================================================================

Before the top's clock tree, each ideal clock net's switching falls on its driver alone. The first top run
put the core clock multiplexer's 0.85 mW, and the clock gates' shares, on single cells, whose M1 and M2 rails
then dropped 142 mV (20.3%). The estimate now leaves that switching, 2.61 mW in all, out of the drivers,
since the tree spreads it over its buffers.

Results
-------

=============================================  ===============  ===============  ==============
Figure                                         ``pa_slice``     ``alioth_pa``    Share
=============================================  ===============  ===============  ==============
cell power                                     8.70 mW          29.09 mW
SRAM power, and the slices at the top          18.0 mW          117.8 mW
total                                          26.7 mW          146.9 mW
VDD drop, worst                                5.22 mV, 0.75%   22.5 mV, 3.21%
VSS drop, worst                                4.51 mV, 0.64%   19.1 mV, 2.73%
worst place                                    channel, south   slice 0's pins   0.3% / 2.1%
=============================================  ===============  ===============  ==============

At the top the worst drop lies at the slices' supply pins, 3.21%, 2.80%, 2.79% and 2.42% for slices 0 to 3
on VDD, against the top's share of 2.1%. Inside the slice the worst is a clock leaf buffer at the south end
of the channel, 0.75% against the slice's 0.3%. Added, the two give 3.96% at this power, against the 2.4%
that the 3% limit leaves at the measured power, or 4.95% at 1.25 times it. Neither share closes.

The power is 147 mW against the plan's 110 mW, because 20% toggling on every net puts the cells at
29.1 mW at the top and 8.7 mW in each slice, where the plan had about 27 mW for the whole block. The drop
scales with it, so the figures shrink with a workload's activity, but at the plan's 110 mW the top's share
alone would still be about 2.4%. The pads of one rail stand about 70 um apart.

What follows
------------

The top's mesh needs more metal between the pads and the slices' pins, such as wider or denser M8 and M9
straps, and the slice a denser grid in its channel. Where the drop builds up along each path was not
analysed yet. The estimate is to be repeated with the workload's activity once the bench gives it, and on
the top's clock tree database.

Not checked
-----------

Sign-off's ``ir`` check was not run; it takes the kit's resistances whatever the session sets. How the
analysis spreads a slice's current over its M6 pins was not checked: it reports a single node for each
slice, at the slice's centre. The scan-shift workload was not estimated.
