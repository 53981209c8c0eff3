Release 2.1
===========

Release 2.1 mends two faults of 2.0's top RTL: the bridge's core side was reset by ``por_n`` as well as
by the register domain's reset, so a power-on reset alone cleared the acknowledge of an access that
the core had already performed while the register side still held the request, and the merge carried
a batch's first primitive number at 20 bits, so a batch that starts at primitive 0x100000 wrote 0 into
its table word. Both mends are in commit 971a991, the tests that fail on 2.0 in a55d344.

Layout
------

The change was laid out by a new run of the flow, not by a metal-only change from 2.0's spares. The
wider batch word adds six registers in three units (the merge, the batch skid and the table's line
packing), and no script yet maps a change onto spare gates, so a new run of the flow that built 2.0
was the shorter and better-checked path. The slice's RTL and flow did not change, and ``make``
rebuilt it to the same final DEF, byte for byte.

The first top layout (971a991's RTL, 612eaf8) met timing in the flow: setup +15.3 ps at SS on
``window_tile`` into a tile-state bank, hold +6.2 ps at FF, no router marker, 53,416 placed cells
against 53,062 in 2.0. A whole sign-off run of it (stopped once the failure below was read) passed
slack with setup +29.0 ps at SS and hold +6.0 ps at FF, and failed electrical on one pin::

  fail slew/func/SS: 1 pins over; worst load_slew17640/A 0.3661 ns (at most 0.32)

The flow's own final report showed the same pin at 364 ps. ``_70546_``, an ``AND3x1`` of slice 1's
vertex handshake (``vtx1_valid``, ``vtx1_ready`` and a net from the strip), stands in the port band above
slice 1, and its load, the handshake register, lies in the strip below the slices, 185 um of wire
away over the slice. The global route's repair buffered the load's end (``load_slew17640``) and
could place nothing over the slice, and the router warned of it (RSZ-9976: "load_slew17640/A has
285.194"). Sized by hand in a trial on the routed database, the driver met the limit as ``AND3x2``
(190 ps) and ``AND3x4`` (105 ps).

Commit f242ca5 adds the stage ``flow/slew.tcl`` after the eco: it reads the eco's extraction,
sizes each driver of a net that still violates the slew limit to the next drive of its function and
threshold voltage, legalizes, and reroutes only the nets whose pins moved. On the top it sized
``_70546_`` to ``AND3x2`` and rerouted 4 nets, with no violator on the new extraction and no router
marker; the slice has none, and its database passes through unchanged.

=====================================  ==============  ==============
Top, flow's final report               2.0             2.1
=====================================  ==============  ==============
placed cells                           53,062          53,416
cell area                              8,455.6 um2     8,524.4 um2
setup at SS, func                      n/a             +15.3 ps
hold at FF                             n/a             +6.2 ps
slew violators                         0               0 (1 before the slew stage)
=====================================  ==============  ==============

Recording runs
--------------

On f242ca5's layout, in the working tree: the slice's full sign-off passed against its record of 2.0
(SIGNOFF PASS, 29 passed, record 18 of 18), and the top's recording run passed every check
(``make signoff-full-alioth_pa SIGNOFF_OPTIONS=--record``, 53 minutes on 8 threads; SIGNOFF PASS, 29
passed, 30 figures written), committed in 76bdd89. Sign-off reads setup +29.0 ps at SS and hold
+6.0 ps at FF on the top.

Release run
-----------

A fresh clone of commit 6c986f3 with an empty ``build/`` and the locked limits beside it, ``make signoff
THREADS=8 SIGNOFF_OPTIONS=--release``, then ``make handoff`` and ``make check-views``, started at 08:26
UTC on 2026-12-23. The final DEFs of both levels are the same, byte for byte, as those of the working
tree on which the recording runs ran.

=============================  ===========================================================
Step of ``make signoff``       Result
=============================  ===========================================================
signoff-full-pa_slice          SIGNOFF PASS pa_slice: 29 passed, record 18 of 18
signoff-full-alioth_pa         SIGNOFF PASS alioth_pa: 30 passed, record 32 of 32, the
                               slice's level check among them
signoff-shift-pa_slice         power and ir pass: 21.68 mW, drop 0.10% VDD and VSS
signoff-shift-alioth_pa        power and ir pass: 105.4 mW, drop 0.74% VDD, 0.80% VSS
pa_slice-scan, -reset          PASS; chains of 672 to 673 flops; RTL and netlist
pa_slice-clocks, -chains       PASS; skew 59 ps at SS; 0.1% from the mean
pa_slice-vt, -targets          PASS; SLVT 8.0%; utilization 51.58% and 52.31% with spares
pa_slice-spares                PASS, 140 spares in 7 groups
alioth_pa-scan                 PASS, 4 chains of 5,522, 5,523, 5,523, 5,524 flops
alioth_pa-reset                PASS, RTL and netlist
alioth_pa-clocks               PASS, skew 74 ps at the top and 87 ps across the block at SS
alioth_pa-chains               PASS, 2,832 to 2,835 flops, 0.1% from the mean
alioth_pa-vt                   PASS, SLVT 7.8%
alioth_pa-targets              PASS, scan-enable fanout 24 at most
alioth_pa-spares               PASS, 783 spares in 29 groups, the eight revision pairs
alioth_pa-flat                 PASS in func, shift and capture at SS, TT and FF
make handoff                   both levels' views and spare reports; the manifests name 6c986f3
make check-views               PASS, 0 failed; the top's views within 5% of flat timing in every
                               mode at SS and FF (largest -6.0 ps in func, -44.3 ps in the test
                               modes, hold at ``reg_rst_n``)
=============================  ===========================================================

``make signoff`` ended with status 0 after 1 hour 19 minutes on 8 threads, ``make handoff`` took 2
minutes and ``make check-views`` 1. Not applicable: antenna (the kit has no antenna rules), frozen and
rebuilt (nothing frozen, no committed view), faults (none listed), and the slice's levels (it holds no
hardened block). The pending list was empty.

=========================================  ===============  ===============
Top, sign-off                              2.0              2.1
=========================================  ===============  ===============
setup at SS, func                          +15.0 ps         +29.0 ps
setup at SS, shift and capture             +1,398.7 ps      +1,368.8 ps
hold at SS, TT, FF                         +24.2, +15.1,    +24.9, +14.4,
                                           +7.0 ps          +6.0 ps
flat setup at SS, func                     +4.4 ps          +15.3 ps
flat hold at FF, func and test modes       +6.3, +4.6 ps    +6.2, +6.2 ps
power, functional workload                 190.7 mW         190.7 mW
static drop, functional, VDD and VSS       1.29%, 1.41%     1.29%, 1.41%
skew at SS, top and across the block       61, 75 ps        74, 87 ps
line and branch coverage                   99.9%, 99.5%     99.9%, 99.5%
mutants caught, all and control            93.3%, 85.0%     93.3%, 85.0%
=========================================  ===============  ===============

The top's setup by sign-off gained 14 ps, since the binner's setup stage is placed otherwise, and the
worst register path of the flow's timing is now ``window_tile`` into a tile-state bank. The skew
rose by 13 ps at the top and 12 ps across the block on the new placement, within the 80 and 100 ps
limits. The slice's figures are those of 2.0.

CI of 6c986f3 (``bash .ci/run`` in a fresh clone with an empty HOME) passed in 448 s beside this run,
``make bench-long`` among its steps.
