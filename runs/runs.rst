Runs
====

Each row is a run that decided something, with its record in this folder. Slack is in ps, from sign-off
where the stage is "sign-off" and from the flow's own timing otherwise. WNS and TNS are setup at SS, hold
WNS is the worst of SS and FF. Overflow is that of the repaired global routes, DRC the router's markers on
the final database, and cell area excludes fillers and taps. Slack is that of the functional mode; the
records give the test modes.

======================  =========  ========================  ======  =======  ========  ========  ===  ==========  ==========
Run                     Level      Stage                     WNS     TNS      Hold WNS  Overflow  DRC  Cell area   Date
======================  =========  ========================  ======  =======  ========  ========  ===  ==========  ==========
slice_clock_tree_1      pa_slice   clock tree                +32.0   0        +10.0     n/a       n/a  1,719 um2   2026-12-20
slice_route_1           pa_slice   sign-off                  +28.7   0        +7.8      1         8    1,752 um2   2026-12-20
slice_floorplan_gap     pa_slice   final database (trial)    +3.1    0        +9.9      10        0    1,770 um2   2026-12-20
slice_route_2           pa_slice   sign-off                  +34.0   0        +6.3      0         8    1,724 um2   2026-12-20
slice_route_3           pa_slice   sign-off                  +17.5   0        +7.0      2         0    1,731 um2   2026-12-20
top_place_1             alioth_pa  detailed placement        +37.4   0        n/a       n/a       n/a  7,615 um2   2026-12-20
power_grid_1            both       IR estimate               n/a     n/a      n/a       n/a       n/a  7,615 um2   2026-12-20
top_clock_tree_1        alioth_pa  clock tree (trial 3)      -210.5  -21485   -283.8    n/a       n/a  8,067 um2   2026-12-20
top_clock_tree_2        alioth_pa  clock tree (core clock)   -51.6   -776     -7.5      n/a       n/a  8,005 um2   2026-12-20
slice_route_4           pa_slice   sign-off (PASS)           +11.0   0        +6.4      0         0    1,745 um2   2026-12-20
top_floorplan_2         alioth_pa  global route (arr. C)     +49.2   0        +5.4      1         n/a  8,300 um2   2026-12-20
top_route_1             alioth_pa  sign-off (FAIL)           -81.7   -82      +7.1      1         0    8,300 um2   2026-12-21
top_grid_1              alioth_pa  final database (trial)    -145.8  -150     +5.4      0         0    8,384 um2   2026-12-21
handoff_1               both       hand-off views            -77.0   -77      +6.6      n/a       0    8,347 um2   2026-12-21
top_equivalence_1       alioth_pa  sign-off equiv, rtl       -77.0   -77      +6.6      1         0    8,347 um2   2026-12-21
top_port_band_1         alioth_pa  sign-off, five groups     -75.9   -76      +6.8      0         0    8,501 um2   2026-12-21
slice_clock_tree_2      pa_slice   final database (trial)    +9.6    0        +7.8      2         0    1,750 um2   2026-12-21
slice_floorplan_3       pa_slice   sign-off (FAIL, record)   +22.2   0        +6.6      7         0    1,748 um2   2026-12-21
top_grid_2              alioth_pa  final database (grid)     -78.9   -79      +6.8      1         0    8,347 um2   2026-12-21
top_testmode_1          alioth_pa  final database (test)     +14.1   0        +6.0      1         0    8,325 um2   2026-12-21
top_clock_tree_3        alioth_pa  final database (clocks)   -144.8  -145     +6.6      1         0    8,283 um2   2026-12-21
release_1               both       sign-off (top FAIL)       +30.8   0        +4.9      1         0    8,344 um2   2026-12-21
release_2               both       release sign-off (PASS)   +18.2   0        +7.2      1         0    8,318 um2   2026-12-21
top_mutants_1           alioth_pa  sign-off of the sources   n/a     n/a      n/a       n/a       n/a  n/a         2026-12-21
release_3               both       release sign-off (PASS)   +18.2   0        +7.2      1         0    8,318 um2   2026-12-21
functional_eco_1        alioth_pa  final database (ECO)      +6.2    0        +6.5      n/a       0    8,350 um2   2026-12-22
release_1_1             both       sign-off (ECO FAIL)       +18.2   0        +7.0      n/a       0    8,350 um2   2026-12-22
release_1_1_1           both       release sign-off (PASS)   +18.2   0        +7.2      n/a       0    8,350 um2   2026-12-22
spare_cells_1           both       final databases (spares)  +4.4    0        +6.3      n/a       0    8,456 um2   2026-12-22
release_2_0 (first)     both       sign-off (slice record)   +16.5   0        +5.2      n/a       0    1,773 um2   2026-12-22
release_2_0             both       release sign-off (PASS)   +15.0   0        +7.0      n/a       0    8,456 um2   2026-12-22
release_2_1 (slew)      alioth_pa  sign-off (FAIL, slew)     +29.0   0        +6.0      n/a       0    8,524 um2   2026-12-23
release_2_1             both       release sign-off (PASS)   +29.0   0        +6.0      n/a       0    8,524 um2   2026-12-23
======================  =========  ========================  ======  =======  ========  ========  ===  ==========  ==========
