Top clock tree, first trials
============================

The clock tree stage of ``alioth_pa`` (``make alioth_pa-clock_tree``) was tried three times on the placement
of *Top placement on the routed slice*, before the scan enable tree was held through the placement's
repair. The third trial did not converge, and the top was not taken further. Figures are at SS on
placement estimates, with clock wires estimated as M5.

Trials
------

The stage as the slice uses it could not serve the top. It hung every block's clock pin, the slices' too,
on the clock port's trunk, past the slices' clock multiplexers, so the shift phases would never have
reached the slices. The stage now keeps each pin on its own clock net and hangs only the SRAMs on an early
branch. The placer had put all five clock multiplexers at the west end, near the shift-clock divider, about
165 um from the ``clk`` pin at the south centre.

=========================================  ===================  ===================  ===================
Figure                                     Trial 1              Trial 2              Trial 3
=========================================  ===================  ===================  ===================
slice clock multiplexers                   below their slices   beside ``clk``       beside ``clk``
core clock multiplexer                     onto an SRAM's edge  beside ``clk``       beside ``clk``
slice clock pins                           early branch         tree sinks           tree sinks
SRAM clock pins                            trunk                trunk                net 60 ps ahead
core tree latency (builder's report)       566 to 606 ps        192 to 408 ps        192 to 408 ps
register clock arrival                     30 to 681 ps         29 to 477 ps         29 to 472 ps
SRAM and slice clock pins                  285 to 680 ps        129 to 218 ps        175 to 472 ps
setup WNS before repair                    -1,990 ps            -255 ps              -322 ps
hold WNS before repair                     -270 ps              -283 ps              -283 ps
=========================================  ===================  ===================  ===================

In trial 1 a fault of the new placement rule moved the core multiplexer onto the edge of the SRAM that
its net feeds, and with the slice multiplexers below their slices the ``clk`` net ran over 300 um to
reach them. Trials 1
and 2 were stopped in their repair once their faults were seen. From trial 2 on, the tree builder kept
the four slice clock pins at 190 to 210 ps and the top's registers at about 363 ps on average. The slices'
timing views give a clock insertion of 200 to 256 ps at SS (``max_clock_tree_path``), so the slices'
registers land near the top's, which suggests that the builder balanced the slices by their views. On the
trunk the SRAMs led the registers by 150 to 230 ps. In trial 3 each SRAM group was fed instead from the tree
net within 50 um whose arrival came closest to 303 ps, 60 ps ahead of the registers' mean.

Trial 3 after repair::

  setup_slow_wns_ps -210.5    setup_slow_failing_ends 413
  hold_slow_wns_ps -283.8     hold_slow_failing_ends 886
  hold_fast_wns_ps -182.7     hold_fast_failing_ends 919
  cells_added_hold 2791

Diagnosis
---------

The 886 hold ends left at SS are the slices' stream inputs, 192 bits of ``vtx_data`` and 24 of
``idx_data`` on each slice, and a few in the binner and the staging. The vertex and index ports are
timed against each slice's clock from the mean arrival of the top's registers on that clock, and the top
has no flop on a slice's clock, only the lockup latches. On the worst path the port's delay counts from
25.4 ps, while the slice's clock pin is reached at 208.8 ps and the slice's view asks 109.9 ps of hold
behind it::

  25.4    clock network delay (propagated), vtx0_data[2] (input port clocked by clk_slice0)
  208.8 ^ u_slice0/clk (pa_slice)
  109.9   library hold time
  -283.8  slack (VIOLATED)

The wires from the ports to the slice pins stay wire and take no delay cells. The constraints need
another reference for these ports, such as the core clock, whose registers the tree balances to the
slices', before the stage can close hold, and sign-off at the top is likely to see the same miss. The
capture mode has the same fault on its phase clocks, with no top flop on phases 1 to 3.

The setup misses are the binner's (191 in the tile walk, 84 in the update, 74 in the edge setup, 31 at the
tile banks). On the worst, -210.5 ps, an FAx1 in ``u_binner.u_update`` took 302 ps after hold repair
loaded its output; hold repair reported 926 ends that took setup slack.

What remains
------------

The top's tree, routing, fill, final database and GDS were not reached. The changes to the stage keep the
slice's result unchanged: its clock tree database came out identical. The shift-clock insertion was not
measured; the tree builder reported ``test_clk`` reaching the divider 700 ps before its last register.
