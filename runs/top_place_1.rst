Top placement on the routed slice
=================================

``alioth_pa`` was placed from its floorplan through detailed placement (``make alioth_pa-detail_place
alioth_pa-report``) against the routed slice's abstract and slow timing view (*Slice route, third run*),
with the current RTL, whose synthesis now gives 39,649 cells and -61.6 ps of slack by the synthesizer's
estimate. The earlier placement, against the placed slice's views and the RTL before the binner was
retimed, is the baseline. Slack is setup at SS in the functional mode with ideal clocks, 5% OCV and
30 ps of uncertainty, on the placement's wire estimates.

Results
-------

=====================================  ================  ================  ================  ================
Figure                                 Baseline          Regions kept      Regions clear     Setup repair
                                                                           of the macros     on placement
=====================================  ================  ================  ================  ================
die                                    381.8 x 200.3 um  381.8 x 194.1 um  381.8 x 194.1 um  381.8 x 194.1 um
strip height                           56.16 um          47.52 um          47.52 um          47.52 um
cells in the merge regions             about 2 um2       309 um2 each      309 um2 each      309 um2 each
detailed placement                     legal             failed            legal             legal
worst slack                            -137.6 ps         n/a               -125.4 ps         +37.4 ps
total negative slack                   -64.3 ns          n/a               -17.9 ns          0
cells (taps aside)                     55,004            n/a               43,836            44,151
cell area                              9,230.8 um2       n/a               7,552.5 um2       7,615.1 um2
row utilization                        68.7%             n/a               74.3%             74.9%
=====================================  ================  ================  ================  ================

Diagnosis
---------

The floorplan puts each slice's merge queue and position buffer into a placement region below the slice,
by instance name. The scan swap after the floorplan replaces every flop with a new instance, and the new
flops had lost their region, so the regions held about 2 um2 of cells each while their area stayed closed
to the rest. The swap now hands each flop's region on to its scan twin. The regions then held their 850
flops, but the regions below slices 0 and 3 overlapped the halos of the upright tile-state banks, which
reach 44.3 um in a 47.5 um strip, and were 98% full, so detailed placement failed, 1,161 sites short. The plan now cuts the
macros and their halos out of each region's span, keeps the widest part and makes the region taller to
match, with its edges on the rows: slices 0 and 3 get 46.3 x 13.5 um regions beside the banks, slices 1
and 2 85.1 x 7.6 um over the staging macros.

With the regions right, the worst paths ran from the binner's update stage (``u_binner.u_update``) and
write-back buffer into the update state and the tile banks, with -125.4 ps. On the worst one a select net of
about 60 loads behind a chain of three buffers gave a 100 ps edge into an RVT gate, which took 170 ps, and an
FAx1 drove 4.9 fF with a 181 ps edge. These are sizing and buffering faults of a placement that had no
repair before the clock tree. The top now runs ``repair_design`` and ``repair_timing -setup`` with a 10 ps
margin after detailed placement (``PLACE_SETUP_MARGIN``, set for the top alone), which resized 35,446 cells,
25,385 of them to another threshold voltage, and added 315 cells on balance. SLVT cells are 11.6% of
the top's, against the 28% limit. The repair first merged buffers of the scan enable tree, whose largest
fanout then reached 48 against 24, so the tree's nets are held untouched during the repair. The floorplan
check's chain trace now follows the chains through the buffers that repair puts on the long hop from
slice 3 to the scan outputs, where it had lost their ends. ``make alioth_pa-targets`` then passes every
item.

The worst path left runs through the binner's edge setup, from ``u_binner.u_setup.vector_step_x`` into
``u_binner.u_setup.start_edge``, and arrives at 893 ps. It meets with 37.4 ps, but like the tile walk
(``u_binner.u_walk``), which comes next, it is a carry chain of some 30 cells that no placement shortens,
and the tree and the routes will take from it.

Early sign-off
--------------

``signoff run signoff/alioth_pa.toml --early build/alioth_pa/3_3_detail_place.def`` first stopped, since
the slice had no LEF in the top's configuration and the DEF joins its supply pins. The slice's routed views
were named there. The next run found two faults of the functional constraints::

  FAIL  exceptions   fail paths: 1 of 14 exceptions match no path in any mode: set_false_path at
                     constraints/alioth_pa.func.sdc:73
  FAIL  constrained  fail input_delay/func: 4 inputs have no set_input_delay: scan_in[0], scan_in[1],
                     scan_in[2], scan_in[3]

The scan inputs had a false path and no delay, and sign-off leaves their SI pins untimed with ``scan_en``
at 0. Their 4 ns shift budget was tried first, but the layout's timer times SI whatever SE holds, and
placement then reported -3,063 ps on the four inputs. A delay of 0 met the timer, but sign-off wants a
maximum above 0 and a budget in the configuration. They now take 500 ps against the core clock, as the
stream inputs do, with a functional budget of [0, 0.5] ns for ``scan_in*`` in the top's sign-off
configuration. The early run then passed::

  PASS  lock         2 of 2 items passed
  PASS  placement    2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  26 of 26 items passed
  PASS  sdc          34 of 34 items passed
  SIGNOFF PARTIAL alioth_pa (not signed off): 5 passed

Not checked
-----------

Three pins miss the slew limit on the placement's estimate, by up to 66 ps: the top's ``vertex_accepted``
gates, which take ``vtxI_valid`` and ``vtxI_ready`` from the north edge down to the strip, on nets that stay
wire because they reach a slice pin. Routing on M7 over the slices should cut that edge, and the routed
top will tell. The tile banks and staging macros are timed by their typical-only views.
