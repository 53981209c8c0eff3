Release 1.1.1
=============

The release run of ``v1.1.1``: a fresh clone of commit 1b2a32a with an empty ``build/`` and the
locked limits beside it, ``make signoff THREADS=8 SIGNOFF_OPTIONS=--release`` (the ECO's
configuration with the release bars too, since it now has a record), then ``make handoff`` and
``make check-views``, started at 05:41 UTC on 2026-12-22. ``make signoff`` rebuilt the slice and the
released top from the frozen RTL, applied the top's functional ECO (*Functional ECO, FRAME_CYCLES*,
section Wires that give way), ran the sign-off command in full on the slice and on the ECO's
configuration, both with the release bars, then both shift workloads, then the project's own checks
on the slice's and the ECO's final layouts. It did not run the sign-off of the unchanged released
top (``make signoff-full-alioth_pa``), last run in *Release, third run*.

The ECO database that the run built is the same, byte for byte, as the one that ``make
functional-eco`` built on the same commit in the working tree (``final.def`` of the released top and
of the ECO compared by checksum).

Verdicts
--------

=============================  ===========================================================
Step of ``make signoff``       Result
=============================  ===========================================================
signoff-full-pa_slice          SIGNOFF PASS pa_slice: 29 passed, record 18 of 18
signoff-full-alioth_pa_eco     SIGNOFF PASS alioth_pa_eco: 31 passed, goals 6 of 6, record
                               32 of 32
signoff-shift-pa_slice         power and ir pass: 21.66 mW, drop 0.10%
signoff-shift-alioth_pa_eco    power and ir pass: 105.2 mW, drop 0.80%
pa_slice-scan                  PASS, 4 chains of 668, 669, 669, 669 flops
pa_slice-reset                 PASS
pa_slice-clocks                PASS
pa_slice-chains                PASS, 0.1% from the mean
pa_slice-vt                    PASS, SLVT 9.5%
pa_slice-targets               PASS
eco-scan                       PASS, 4 chains of 5,510, 5,479, 5,479, 5,475 flops
eco-reset                      PASS, patched RTL and netlist
eco-clocks                     PASS
eco-chains                     PASS, 2,799 to 2,838 flops, 1.0% from the mean
eco-vt                         PASS, SLVT 6.8%
eco-targets                    PASS
eco-flat                       PASS in func, shift and capture at SS, TT and FF
make handoff                   both levels' views, the top's from the ECO database; the
                               manifest names 1b2a32a
make check-views               PASS, 0 failed; the top's views within 5% of flat timing in every
                               mode at SS and FF (largest -5.0 ps in func, -29.1 ps in the test
                               modes)
=============================  ===========================================================

``make signoff`` ended with status 0. Not applicable in the ECO's run: antenna (the kit has no
antenna rules), rebuilt (no committed view) and faults (none listed). The pending list was empty.

Figures
-------

==========================================  ==============================  ==============================
Figure                                      pa_slice                        alioth_pa after the ECO
==========================================  ==============================  ==============================
placed cells, cell area                     10,824, 1,751.8 um2             51,702, 8,349.8 um2
setup at SS, func                           +31.9 ps                        +18.2 ps
setup at SS, shift and capture              +61.9 ps                        +1,340.2 ps
hold at SS, TT, FF, every mode              +27.6, +17.7, +7.5 ps           +21.9, +15.4, +7.2 ps
power, functional workload                  37.56 mW                        190.1 mW
static drop, functional                     0.23%                           1.40%
line and branch coverage                    100%, 100%                      99.9%, 99.5%
mutants caught, all and control             100%, 100%                      93.3%, 85.0%
frozen figures                              n/a                             411 added, 181 removed,
                                                                            0 moved, 0 resized
nets rerouted                               n/a                             1,182 (goal: at most 1,200)
==========================================  ==============================  ==============================

Flat timing of the ECO database with the slices' netlists: setup +6.2 ps in func at SS and +1,344.1
ps in shift; hold +22.6, +16.1 and +6.5 ps at SS, TT and FF in func, and +5.5 ps at FF in shift and
capture. The clock figures are those of the released top: the top's own sinks 423 to 498 ps at SS
with 75 ps of skew, 256 to 311 ps at FF with 55 ps, 84 and 71 ps over the block, the shift clocks at
most 643 and 380 ps from ``test_clk``, and the phases at least 2,394 and 2,425 ps apart.

``make signoff`` took 3 hours 17 minutes on 8 threads, with CI of the same commit beside it for its
first 17 minutes; ``make handoff`` and ``make check-views`` took 8 minutes together.

CI of 1b2a32a (``bash .ci/run`` in a fresh clone with an empty HOME) passed in 999 s beside this
run, and in 944 s alone on the machine that replaced this one, on 2026-12-22.
