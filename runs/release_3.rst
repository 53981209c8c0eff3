Release, third run (SIGNOFF PASS)
=================================

The release run of ``v1.0.1``: a fresh clone of commit 442d6a4 with an empty ``build/`` and the locked
limits beside it, ``make signoff THREADS=8 SIGNOFF_OPTIONS=--release``, then ``make handoff`` and ``make
check-views``, started at 17:29 UTC on 2026-12-21. ``SIGNOFF_OPTIONS=--release`` makes each level's
full run of the sign-off command a release run: every check, the release bars, and the record check
against ``runs/signoff.csv`` (committed from *Release, first run*).

Changes since the second release run
------------------------------------

* The top's bench has a backlog case in its ``planes`` run and a turn check of the position intake in
  its rate runs (442d6a4, *Top bench mutants, the seven survivors of the release run*). The RTL, the
  constraints and the layout flow are unchanged.

The layouts that this run built are the same, byte for byte, as those of *Release, second run*
(``final.def`` of both levels compared), and every figure of the two sign-off runs and of the shift
workloads is the same as there, except the mutants caught by the top's bench.

Verdicts
--------

=============================  ===========================================================
Step of ``make signoff``       Result
=============================  ===========================================================
signoff-full-pa_slice          SIGNOFF PASS pa_slice: 29 passed, record 18 of 18
signoff-full-alioth_pa         SIGNOFF PASS alioth_pa: 30 passed, record 32 of 32
signoff-shift-pa_slice         power and ir pass: 21.66 mW, drop 0.10% VDD and VSS
signoff-shift-alioth_pa        power and ir pass: 105.2 mW, drop 0.73% VDD, 0.80% VSS
pa_slice-scan                  PASS, 4 chains of 668, 669, 669, 669 flops
pa_slice-reset                 PASS, RTL and netlist, 5 control outputs
pa_slice-clocks                PASS
pa_slice-chains                PASS, worst 0.1% from the mean
pa_slice-vt                    PASS, SLVT 9.5%
pa_slice-targets               PASS, 0 failed
alioth_pa-scan                 PASS, 4 chains of 5,473, 5,479, 5,479, 5,475 flops
alioth_pa-reset                PASS, RTL and netlist, 12 control outputs
alioth_pa-clocks               PASS
alioth_pa-chains               PASS, worst 0.1% from the mean
alioth_pa-vt                   PASS, SLVT 6.9%
alioth_pa-targets              PASS, 0 failed
alioth_pa-flat                 PASS in func, shift and capture at SS, TT and FF
make handoff                   both levels' views, manifests name 442d6a4, tree clean
make check-views               PASS, 0 failed
=============================  ===========================================================

Not applicable in the sign-off runs: frozen (nothing frozen), antenna (the kit has no antenna rules),
rebuilt (no committed view), faults (none listed), and levels at the slice (no hardened block).
The two full runs were release runs, so these are also the verdicts of ``signoff run
signoff/LEVEL.toml --release``.

Figures
-------

==========================================  ==============================  ==============================
Figure                                      pa_slice                        alioth_pa
==========================================  ==============================  ==============================
placed cells, cell area                     10,824, 1,751.8 um2             51,472, 8,317.7 um2
die                                         84.672 x 141.75 um, 12,002 um2  380.16 x 240.84 um, 91,558 um2
setup at SS, func                           +31.9 ps                        +18.2 ps
setup at SS, shift and capture              +61.9 ps                        +1,339.9 ps
hold at SS, TT, FF, every mode              +27.6, +17.7, +7.5 ps           +28.0, +18.0, +7.2 ps
power, functional workload                  37.56 mW                        190.1 mW
static drop, functional, VDD and VSS        0.23%, 0.19%                    1.28%, 1.40%
line and branch coverage                    100%, 100%                      99.9%, 99.5%
mutants caught, all and control             100%, 100%                      93.3%, 85.0%
DRC markers, router violations              0, 0                            0, 0
==========================================  ==============================  ==============================

The project's clock check on the final layouts, extracted wires:

==========================================  ==============  ==============
Figure                                      SS              FF
==========================================  ==============  ==============
slice sinks after the slice pin             166 to 230 ps   85 to 127 ps
top's own sinks after ``clk``               423 to 498 ps   256 to 311 ps
skew within the top (flops and latches)     75 ps (58)      55 ps (52)
skew within a slice (flops and latches)     64 ps (35)      42 ps (23)
core clock over the block, skew             423 to 507, 84  240 to 311, 71
shift insertion from ``test_clk``           643 ps          380 ps
least clearance between phases              2,394 ps        2,425 ps
==========================================  ==============  ==============

Flat timing of the top with the slices' routed netlists and parasitics: setup +6.2 ps in func at SS,
hold +24.6, +17.5, +6.5 ps in func and +28.3, +17.5, +6.0 ps in shift and capture at SS, TT and FF.
The view check found 8 of 2,304 port checks at SS, all at ``scan_out[3:0]`` in func, where the top's
Liberty view reads up to 66.6 ps more slack than flat timing; at FF none.

Wall time
---------

================================  ====================  ==========
Step                              Ended (UTC)           Minutes
================================  ====================  ==========
both levels built to GDS          17:38                 9
``make signoff`` in all           20:21                 172
``make handoff``                  20:24                 3
``make check-views``              20:25                 2
================================  ====================  ==========

The top's full sign-off took 110 minutes of this (6,625 s to its last timing group, from 17:46 to
19:37), the shift workloads of both levels 33 minutes, and the project's own checks about 11 minutes.
Runs of the continuous-integration command (``bash .ci/run`` in fresh clones with an empty HOME) went
on beside it for about 90 of those minutes. The clock check's lines of both levels are the same, line
for line, as in *Release, second run*.
