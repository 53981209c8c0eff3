Release, first run (FAIL)
=========================

The first release run: a fresh clone of commit 2e3fb5f with an empty ``build/``, ``make signoff
THREADS=8 SIGNOFF_OPTIONS=--record``, started at 09:16 UTC on 2026-12-21. Both levels were rebuilt from
synthesis to GDS in 7 minutes (09:16 to 09:23), and the sign-off command then ran in full on each.

Verdicts
--------

==========  =====================================================  =============================
Level       Verdict                                                Wall time of the command
==========  =====================================================  =============================
pa_slice    SIGNOFF PASS, 28 passed                                 9 minutes
pa_slice    ``--release``: SIGNOFF PASS, 29 passed (record 18/18)  16 minutes, beside the top
alioth_pa   SIGNOFF FAIL, 27 passed, failed clocks and electrical  110 minutes
==========  =====================================================  =============================

The slice's shift workload then passed power and ir (21.661 mW). The run was stopped during the top's
shift workload, once the causes below were found and fixed, so the project's own checks, the hand-off and
the view check did not run on this layout.

Failing lines
-------------

::

  FAIL  electrical   10 of 19 items passed
        fail slew/func/SS: 20 pins over; worst scan_enable_buffer_491/A 1.265 ns (at most 0.32), ...
        (the same 20 pins in every mode and corner)
  FAIL  clocks       56 of 60 items passed
        fail port_skew/func/SS/clk_slice0: 0.050242 ns (at most 0.05), u_vertex_handshake0.vertex_accepted$_SDFF_PP0_/CLK
             at 0.4944, mean 0.5447; 1 of 1 port registers over
        fail slew/func/TT: 85.727 ps (at most 60), u_vertex_handshake1.vertex_accepted$_DFF_P_/CLK; 3 of 11228 pins over
        (the slew item in shift and capture too)

Causes and fixes
----------------

*Scan enable trunk.* The flow held the whole scan enable tree through the clock-tree and global-route
repairs, so that repair would not merge its leaves. The trunk from the ``scan_en`` port buffer to the
twenty upper buffers spread across the strip kept one driver and reached 1.28 ns of slew; the flow's own
final electrical report listed the same 20 pins, and no step read it. Only the leaf nets, those that
reach scan flops, latches and slices, are now held (``flow/scan_enable.tcl``), and the repair buffers
the trunk. On the rebuilt layouts sign-off's electrical and slack groups pass at both levels.

*Handshake register clocks.* Each slice's handshake register stands in the band at the north edge, up to
150 um from its slice's clock pin on the slice's south edge. The clock tree stage balanced these leaves on
the placement's wire estimates, which on such nets read 45 to 80 ps later than the extracted routes. The
tree stage now moves a late leaf's driver up its branch and sizes it, and the repair on the routed
database balances every such leaf, and the lockup latches on the slices' branches, to within 10 ps of the
registers' mean on the extracted routes (``flow/block_leaves.tcl``). An early leaf gets small clock
buffers, which join the handshake register in its band region.

On the rebuilt top (the working build, commit dc4667a) the project's clock check read:

=================================  ==============  ==============
Figure, SS                         Before the fix  After
=================================  ==============  ==============
skew within the top                134 ps          75 ps
skew over flops and latches alone  119 ps          58 ps
skew across the block              134 ps          84 ps
shift insertion                    691 ps          643 ps
=================================  ==============  ==============

"Before" is the layout with the first fix alone, on which the leaf of slice 2's handshake register
arrived at 549 ps against a register mean near 472 ps.

Other figures of the run
------------------------

The top's functional static drop was 1.40% of VDD (limit 2.1%), its power 190.0 mW, setup slack +30.8 ps
at SS in func and hold +4.9 ps at FF, with 51,815 placed cells and 0 DRC markers. The recorded figures
went to ``runs/signoff.csv`` and were committed, so that the next run's record check compares against
them.
