Top test modes, phase references and chain heads
================================================

The top was built again from synthesis to its GDS on the RTL that samples each slice's vertex handshake in
a register on that slice's own clock (``u_vertex_handshake0`` to ``u_vertex_handshake3``), against the
views of *Slice route, fourth run*, with the changes below to the test constraints, the stitching and the
repair on the routed database. It was judged with the flat timing (``make alioth_pa-flat``), the shift
simulation of the final netlists and the sign-off groups slack, sdc, constrained, exceptions and clocks.
The baseline is *Top route, first full sign-off*.

Phase references
----------------

In the test modes each slice's stream ports count from ``[at_mean_arrival shift_clk<n>_slice<n>]``.
Sign-off's sdc check and the helper that the constraints source take the same mean: both leave hardened
blocks and macros out and average the latencies of the level's own registers on the clock, and the check
restates a delay against that mean only where the reference pin is the one the helper chose. The
baseline's -0.346 ns was therefore not measured at slice 3's registers. Phase 3 reached no register at
the top, so the delay counted from the multiplexer's output (511 ps at SS), and the check compared it
with the core clock's mean, the other clock on those ports' paths. Neither the slice's clock pin nor the
pin plus the slice Liberty's ``min_clock_tree_path`` and ``max_clock_tree_path`` enters either figure, so
no ``tool:`` row is needed.

Each multiplexer output now clocks its handshake register and, for slices 0 to 2, the four lockup latches
ahead of the next slice. The tree balances these to the slice's registers through the slice view's
insertion, and sign-off read the following at SS in shift:

========================  ===========  ===========  ===========  ===========
Shift, SS, ps             Phase 0      Phase 1      Phase 2      Phase 3
========================  ===========  ===========  ===========  ===========
multiplexer output        480.5        529.5        536.1        452.7
handshake register        787.3        822.3        820.1        767.6
lockup latches            801.2-801.4  825.7-827.1  813.7-815.0  none
reference chosen          handshake    handshake    latch        handshake
========================  ===========  ===========  ===========  ===========

From the flow's extraction in capture, the handshake register of slice 0 stands 160 ps behind the slice's
clock pin at SS and 78 ps at FF, against 115 to 200 ps and 66 to 101 ps of insertion in the slice views.
The scan outputs count from phase 3, whose only register at the top is slice 3's handshake register.

Chains
------

The stitching sorts each level's scan flops by the root of their clock tree. A flop on a hardened block's
clock (the handshake registers) is taken on the chain where it enters that block, after the lockup latch
and before the block's scan input, so each handshake register shifts on its own phase, and ``u_vertex_handshake<n>``
stands on chain *n*. With ``SCAN_HEAD_CLOCK`` set, each chain starts at the core clock's flop nearest its
scan input, then takes a quarter of the register clock's flops and then its strip of core flops. A latch
clocked by the launching tree holds the bit wherever a chain passes between the core and register trees,
which both run on phase 0 in shift, so 8 latches join the 12 between slices. The scan inputs stand on the
west edge at 222 to 228 um, beside slice 0 and 134 um above the strip, so the first flops lie about 140 um
away. On the slice, which has one tree, the order file and chain report came out identical to those of
*Slice route, fourth run*. The order file names the block whose clock a flop shares, and the shift
simulation clocks such a flop on that block's phase.

Test-mode hold repair
---------------------

The repair on the routed database now first reads the capture constraints and repairs hold there, then
reads the functional constraints and repairs setup and hold as before, so that func has the last word. In
capture it repairs the paths between registers, which func cuts between its asynchronous clocks, and the
paths from ``ECO_TEST_PORTS``: the three resets, which func cuts, the vertex valid inputs, which func
times from the core clock, and the scan inputs, whose func budget is a stand-in. A first version repaired
every path in capture and turned the port buffer of ``axi_awready`` into a delay cell, which left func at
-3.9 ps at SS, so the other inputs are left out. The final version added 11 cells in capture, and func
ends at +14.1 ps as without it.

The slice's test constraints keep 25 ps of hold inside the slice on its stream inputs, as func does. The
existing routed slice passes slack, sdc, constrained and exceptions with them (hold +6.4 ps at FF in every
mode, as in func).

Results
-------

The flow's figures and the flat timing are from the final database. Sign-off ran on the database before
the scan inputs and the paths between registers joined the repair in capture, 5 cells fewer.

==========================================  ======================  ======================
Figure                                      Baseline (top_route_1)  This run
==========================================  ======================  ======================
flow, func setup / hold at SS, hold at FF   +50.8 / +21.0 / +7.2    +14.1 / +22.6 / +6.0
flat, func setup at SS                      -68.1 ps, 1 end         +14.1 ps
flat, shift and capture setup at SS         -2,140.8 ps, 1 end      +1,440.3 ps
flat, shift and capture hold at SS          -75.5 ps, 6 ends        -17.9 ps, 2 ends
flat, shift and capture hold at FF          -37.8 ps, 297 ends      -18.5 ps, 375 ends
sign-off, func setup at SS                  -81.7 ps                passes
sign-off, shift and capture setup           -1.743 ns               passes
sign-off, shift and capture hold, SS        -221.4 ps, 222 ends     passes
sign-off, shift and capture hold, FF        -148.1 ps, 297 ends     -2.6 ps, 6 ends
scan shift, final netlists                  passes                  passes, no phase error
chain lengths at the top                    2,801 to 2,802          2,799 to 2,803 (0.1%)
lockup latches at the top                   12                      20
==========================================  ======================  ======================

Sign-off's slack group passed 52 of 65 items. Eleven of the failures are rows of the pending list under
which nothing fails any more, now taken out, and the others are hold at FF in the test modes::

  fail hold/shift/FF: -0.002557 ns (at least 0), u_register_bridge.request$_DFFE_PP_/QN to
       u_register_bridge.u_request_sync.stage1$_DFF_P_/D; 6 of 24008 endpoints miss

The sdc, constrained, exceptions and clocks groups had not finished when this record was written, so
their verdict is not recorded here. The facts that the sdc check reads show the register that the
constraints chose as the one nearest the mean on every phase clock (the table above).

The shift simulation was also run on an order file that lists the handshake registers of slices 1 to 3
without their block, and failed as it must: ``3 clocked on the wrong phase``.

Commands::

  make alioth_pa-global_place THREADS=4
  make LEVEL=alioth_pa final gds THREADS=4
  make LEVEL=alioth_pa flat THREADS=4
  make LEVEL=alioth_pa scan SCAN_STAGE=final THREADS=4
  signoff run signoff/alioth_pa.toml --only slack,sdc,constrained,exceptions,clocks -j 3
  signoff run signoff/pa_slice.toml --only slack,sdc,constrained,exceptions -j 3

The top's layout steps were run through the level's own make, so the routed slice of *Slice route, fourth
run* stayed as it was. The new stitching gives the slice the same chains, but its steps from the
stitching on are keyed on the changed scripts and will run again.

What still misses
-----------------

* Hold at FF in shift and capture, by sign-off: 6 ends at -2.6 ps, from the register bridge's request
  into ``u_request_sync.stage1`` on the core tree. Both trees run on phase 0 in the test modes. The
  flow's own extraction gives +3.3 ps there, under the 5 ps margin but not missing, so the repair passes
  it by.
* Flat hold at SS and FF: ``axi_bresp[0]`` and ``axi_awready`` at -17.9 and -18.5 ps. The phase 0 clock
  comes through the shift-clock divider, and its on-chip variation, with no common-path credit between an
  input's reference register and the capturing flop, outweighs the hold that func leaves these inputs.
  Padding them costs ``axi_awready`` its functional setup.
* Flat hold at FF: 366 stream D pins inside the slices at -10.5 ps at worst, for the same reason at the
  slices' ports, which reach the slice pins over wire alone. Sign-off, which times the slice by its view,
  passes these.
* The scan inputs stand 134 um above the strip, so no chain's first flop can stand beside its pin.
