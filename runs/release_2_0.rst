Release 2.0
===========

The release run of ``v2.0``: a fresh clone of commit 7b96c3e with an empty ``build/`` and the locked
limits beside it, ``make signoff THREADS=8 SIGNOFF_OPTIONS=--release``, then ``make handoff`` and
``make check-views``, started at 20:36 UTC on 2026-12-22. ``make signoff`` rebuilt both levels from
the RTL to GDS with the spares and the revision field, ran the sign-off command in full on the slice
and on the base top with the release bars against the record of the first full runs, then both shift
workloads, then the project's own checks on both final layouts.

The final DEFs of both levels are the same, byte for byte, as those that ``make`` built in the working
tree, on which the recording runs ran.

First attempt
-------------

The first release run, of 448d744, failed the slice's record check::

  FAIL  record  wire_length_um | 1.2383e+05, recorded as 1.2041e+05 (within 2.41e+03)
  SIGNOFF FAIL pa_slice (not signed off): 28 passed; failed: record

That commit carried the top's new record but the slice's of 1.1.1: the slice's recording run had
written its figures, and the file was then restored from the index while a stale top run was cleared,
before the top's figures were committed. The run was stopped during the top's sign-off, since the top's
level check would have read the slice's failed report. The slice's recording run was repeated on the
same layout, and 7b96c3e holds its figures.

Verdicts
--------

=============================  ===========================================================
Step of ``make signoff``       Result
=============================  ===========================================================
signoff-full-pa_slice          SIGNOFF PASS pa_slice: 29 passed, record 16 of 16
signoff-full-alioth_pa         SIGNOFF PASS alioth_pa: 30 passed, record 32 of 32, the
                               slice's level check among them
signoff-shift-pa_slice         power and ir pass: 21.68 mW, drop 0.10% VDD and VSS
signoff-shift-alioth_pa        power and ir pass: 105.4 mW, drop 0.74% VDD, 0.80% VSS
pa_slice-scan                  PASS, 4 chains of 672, 672, 672, 673 flops
pa_slice-reset                 PASS, RTL and netlist
pa_slice-clocks                PASS
pa_slice-chains                PASS, 0.1% from the mean
pa_slice-vt                    PASS, SLVT 8.0%
pa_slice-targets               PASS, utilization 51.58% and 52.31% with the spares
pa_slice-spares                PASS, 140 spares in 7 groups
alioth_pa-scan                 PASS, 4 chains of 5,520, 5,522, 5,522, 5,522 flops
alioth_pa-reset                PASS, RTL and netlist
alioth_pa-clocks               PASS
alioth_pa-chains               PASS, 2,830 to 2,834 flops, 0.1% from the mean
alioth_pa-vt                   PASS, SLVT 9.5%
alioth_pa-targets              PASS
alioth_pa-spares               PASS, 783 spares in 29 groups
alioth_pa-flat                 PASS in func, shift and capture at SS, TT and FF
make handoff                   both levels' views and spare reports; the manifests name 7b96c3e
make check-views               PASS, 0 failed; the top's views within 5% of flat timing in every
                               mode at SS and FF (largest -5.1 ps in func, -23.6 ps in the test
                               modes)
=============================  ===========================================================

``make signoff`` ended with status 0. Not applicable: antenna (the kit has no antenna rules), frozen
and rebuilt (nothing frozen, no committed view), faults (none listed), and the slice's levels (it
holds no hardened block). The pending list was empty. The spare check of the run is that of 7b96c3e;
the check of e49dd3f, which also holds each revision tie to its load and its abutting partner, was run
afterwards on this run's final top DEF and passed with all eight pairs.

Figures
-------

==========================================  ==============================  ==============================
Figure                                      pa_slice                        alioth_pa
==========================================  ==============================  ==============================
placed cells with, without the spares       10,933, 10,786                  53,062, 52,250
cell area                                   1,772.5 um2                     8,455.6 um2
setup at SS, func                           +16.5 ps                        +15.0 ps
setup at SS, shift and capture              +46.5 ps                        +1,398.7 ps
hold at SS, TT, FF, every mode              +5.2, +8.7, +7.1 ps             +24.2, +15.1, +7.0 ps
power, functional workload                  37.63 mW                        190.7 mW
static drop, functional, VDD and VSS        0.18%, 0.19%                    1.29%, 1.41%
line and branch coverage                    100%, 100%                      99.9%, 99.5%
mutants caught, all and control             100%, 100%                      93.3%, 85.0%
==========================================  ==============================  ==============================

Flat timing with the slices' netlists: setup +4.4 ps in func at SS and +1,406.0 ps in shift; hold
+25.1, +15.4 and +6.3 ps at SS, TT and FF in func, and +4.6 ps at FF in shift and capture. The top's
own sinks arrive 435 to 496 ps at SS (61 ps of skew) and 248 to 295 ps at FF (47 ps), the core clock
over the block 429 to 504 ps and 234 to 305 ps (75 and 71 ps), the shift clocks at most 640 and 370 ps
from ``test_clk``, and the phases at least 2,413 and 2,434 ps apart. The slice's sinks arrive 168 to
226 ps at SS and 85 to 124 ps at FF, 59 and 39 ps of skew.

Against release 1.1.1, whose top was the ECO's database on 1.0.1's layout, the top's setup moved from
+18.2 to +15.0 ps and flat setup from +6.2 to +4.4 ps on the same binner path (``vector_offset_x`` to
``start_edge``), which the rebuilt placement sets apart otherwise; hold at FF from +7.2 to +7.0 ps; the
skew from 75 to 61 ps at the top and from 84 to 75 ps across the block; and the functional drop from
1.40% to 1.41% (VSS). The slice's setup moved from +31.9 to +16.5 ps on an input through two hold
delay cells, and its hold at SS from +27.6 to +5.2 ps on the configuration input ``cfg_front_ccw``,
whose register hangs on a leaf 44 ps behind the port budgets' reference register.

``make signoff`` took 2 hours 33 minutes on 8 threads, with CI of d271cc5 beside it for 22 of them;
``make handoff`` took 4 minutes and ``make check-views`` 2 minutes.

CI of d271cc5 (``bash .ci/run`` in a fresh clone with an empty HOME) passed in 1,292 s beside this
run, and that of 448d744 in 1,222 s beside the first attempt. Alone, CI of 98d7b41 took 1,334 s, the
top's bench, coverage and mutants on eight threads all of it; with eleven (e345e57) it passed in 847 s.
