Release 1.1
===========

The release run of ``v1.1``: a fresh clone of commit 8f9bfc3 with an empty ``build/`` and the locked
limits beside it, ``make signoff THREADS=8 SIGNOFF_OPTIONS=--release ECO_SIGNOFF_OPTIONS=--record``,
then ``make handoff`` and ``make check-views``, started at 02:07 UTC on 2026-12-22. ``make signoff``
rebuilt the slice and the released top from the frozen RTL, applied the top's functional ECO
(*Functional ECO, FRAME_CYCLES*), ran the sign-off command in full on the slice with the release bars
and on the ECO's configuration, then both shift workloads, then the project's own checks on the
slice's and the ECO's final layouts. It did not run the sign-off of the unchanged released top
(``make signoff-full-alioth_pa``).

The ECO's configuration had no figures in ``runs/signoff.csv``, and a release run only compares
with the record, so its full run here was its first, recording run (``--record``). The layouts that
the run built are the same, byte for byte, as those of the ECO run record (``final.def`` of the
released top and of the ECO compared).

Verdicts
--------

=============================  ===========================================================
Step of ``make signoff``       Result
=============================  ===========================================================
signoff-full-pa_slice          SIGNOFF PASS pa_slice: 29 passed, record 18 of 18
signoff-full-alioth_pa_eco     SIGNOFF FAIL alioth_pa_eco: 28 passed; failed: electrical;
                               open: goals; record written (``--record``)
signoff-shift-pa_slice         power and ir pass: 21.66 mW, drop 0.10% VDD and VSS
signoff-shift-alioth_pa_eco    power and ir pass: 105.2 mW, drop 0.73% VDD, 0.80% VSS
pa_slice-scan                  PASS, 4 chains of 668, 669, 669, 669 flops
pa_slice-reset                 PASS, RTL and netlist, 5 control outputs
pa_slice-clocks                PASS
pa_slice-chains                PASS, worst 0.1% from the mean
pa_slice-vt                    PASS, SLVT 9.5%
pa_slice-targets               PASS, 0 failed
eco-scan                       PASS, 4 chains of 5,510, 5,479, 5,479, 5,475 flops
eco-reset                      PASS, patched RTL and netlist, 12 control outputs
eco-clocks                     PASS
eco-chains                     PASS, worst 1.0% from the mean
eco-vt                         PASS, SLVT 6.8%
eco-targets                    PASS, 0 failed
eco-flat                       PASS in func, shift and capture at SS, TT and FF
make handoff                   both levels' views, the top's from the ECO database; manifests name 8f9bfc3, with one file changed (``runs/signoff.csv``, which the recording run rewrote)
make check-views               PASS, 0 failed; the top's views within 5% of flat timing in every mode at SS and FF (largest -5.0 ps in func, -28.4 ps in the test modes)
=============================  ===========================================================

``make signoff`` ended with status 2, since the ECO's sign-off failed. Not applicable in the ECO's
run: antenna (the kit has no antenna rules), rebuilt (no committed view), faults (none listed) and
record (written by this run).

Failures
--------

Electrical, in every mode at SS: 25 pins over the slew limit of 0.32 ns, all on one branch of the
scan-enable tree::

    fail slew/func/SS: 25 pins over; worst u_frame_control.cycle_count[20]$_DFFE_PP_/SE 0.3678 ns
    (at most 0.32), u_frame_control.cycle_count[13]$_DFFE_PP_/SE 0.3674 ns (at ...

The ECO took each new register's scan enable from the nearest released net of the tree that still had
room under the fanout of 24. The nets near the frame control were full, so most of the 37 registers
went onto two far nets, whose long wires pushed the whole branch over the limit. The flow's own report
of the ECO database (``reports/final_electrical.txt``) listed the same pins, and the stage did not
act on it. The repair could not mend it, since the released scan-enable nets are held. After this
run the stage gives the new registers two scan-enable buffers of their own among them, each fed from
the nearest released net with room for one more load, repairs on slew and load violations as on
timing, and records their count (*Functional ECO, FRAME_CYCLES*).

Goals, open in ``signoff/pending``: ``nets_rerouted`` 1,386 against at most 1,200.

Figures
-------

==========================================  ==============================  ==============================
Figure                                      pa_slice                        alioth_pa after the ECO
==========================================  ==============================  ==============================
placed cells, cell area                     10,824, 1,751.8 um2             51,700, 8,349.6 um2
die                                         84.672 x 141.75 um, 12,002 um2  380.16 x 240.84 um, 91,558 um2
setup at SS, func                           +31.9 ps                        +18.2 ps
setup at SS, shift and capture              +61.9 ps                        +1,339.9 ps
hold at SS, TT, FF, every mode              +27.6, +17.7, +7.5 ps           +21.6, +14.7, +7.0 ps
power, functional workload                  37.56 mW                        190.1 mW
static drop, functional, VDD and VSS        0.23%, 0.19%                    1.28%, 1.40%
line and branch coverage                    100%, 100%                      99.9%, 99.5%
mutants caught, all and control             100%, 100%                      93.3%, 85.0%
DRC markers, router violations              0, 0                            0, 0
frozen figures                              n/a                             409 added, 181 removed, 0 moved
==========================================  ==============================  ==============================

Flat timing of the ECO database with the slices' netlists: setup +6.2 ps in func at SS and +1,343.8
ps in shift and capture; hold +22.9, +15.7 and +6.5 ps at SS, TT and FF in func, and +22.9, +15.7 and
+4.6 ps in the test modes. The clock figures are those of the released top: the top's own sinks 423
to 498 ps at SS with 75 ps of skew, 256 to 311 ps at FF with 55 ps, and 84 and 71 ps over the block.

The sign-off of the slice took 8 minutes and that of the ECO 98 minutes (5,882 s); the ECO stage
itself took 5 minutes on 8 threads.
