Slice floorplan, third runs
===========================

The slice's outline of 85.05 x 143.37 um gave 48.1% utilization at the floorplan, against 52 +- 2. The six
SRAMs fix the height, and the floorplan script took the channel between the two SRAM columns from a
free area that left out the two 1.1 um gaps between stacked SRAM rows, so a plan made for 52% came out at
48.1%, and the 18 um floor on the channel held it under 49.5%. The script now counts the gaps as free
area and sizes the channel for the rest. Three floorplans were then built from the same netlist, each
with the SRAM branch and scan enable changes of *Slice clock tree, second runs*, and judged at placement
and global route with the flow's own figures and the floorplan check. The first two were also routed to
the final database.

Attempts
--------

A. Channel at the width that 52% needs. With the gaps as before, the channel comes to 17.25 um and the
rows between the SRAM halos to 13.25 um, which the kit's tap cells still end on both sides, as at 18 um.
Placement and the floorplan check passed, and the route was clean. The limit is the channel itself:
the registers' clock arrivals spread further (73 ps of skew at SS) and setup at SS kept only 3.1 ps
after the routed repair.

B. Stacked SRAM rows 0.288 um apart, six M4 tracks, instead of 1.1 um. The lowest pin of an SRAM lies
48 nm above its edge, and abutting rows had left the router no access to it (*Slice floorplan gap
trial*). With six tracks below the pin the router reached every pin clean, and the 1.6 um of height
saved goes to the channel, 18.17 um at 52%. A gap of two tracks (0.096 um) also routed clean at 51.73%,
but it leaves less room beside the pins for 0.15 points, and the floorplan check's comparison of the east
column's edge with the die's (84.942 um) failed it by rounding. B is adopted.

C. Narrow channel and an assembler band. The three read buses converge on the cull arithmetic, which
feeds the primitive pins on the south edge, so a 12 um channel held the cache rows' logic and an 11.3 um
band across the south edge the assembler. The band's rows reach the die's sides, and the power grid
then gave the slice supply pins on M1 and M2, which the floorplan check failed. Global routing found
9.3% of the die above what detailed routing can fill, and after repair setup still missed by 44.9 ps at
SS, from ``g_row[2].u_cache_row.read_select[0]`` to ``vertex_outcode[1]``, and hold by 3.9 ps at FF. The
limit is the channel, whose 8 um rows cannot hold the row logic beside the SRAM pins.

Results
-------

Slack is the flow's own, at SS unless marked, after the repair of each stage. Overflow counts gcell edges
over the adjusted capacity, each by one track with free tracks left.

=============================  ================  ================  ================  ================
Figure                         Present           A                 B (adopted)       C
=============================  ================  ================  ================  ================
outline                        85.05 x 143.37    83.754 x 143.37   84.672 x 141.75   78.516 x 152.82
die area                       12,194 um2        12,008 um2        12,002 um2        11,999 um2
channel, row gap, band         18.55, 1.10, 0    17.25, 1.10, 0    18.17, 0.29, 0    12.02, 0.29, 11.3
utilization at the floorplan   48.09%            51.48%            51.58%            51.74%
floorplan check, placed        utilization       passes            passes            supply pins
global route overflow, first   2                 1                 0                 5
global route, setup and hold   not kept          +15.8, +10.1 FF   +20.5, +10.1 FF   -44.9, -3.9 FF
overflow after repair          2                 1                 7                 6
router violations              0                 0                 0                 not routed
final setup and hold (flow)    +6.7, +6.5 FF     +3.1, +7.5 FF     +8.9, +7.6 FF     not routed
clock skew at SS (project)     86 ps             73 ps             64 ps             not routed
=============================  ================  ================  ================  ================

The present outline's figures are those of run ``slice_route_4``. Utilization counts cells and taps over
the core less the SRAMs, as the floorplan check does (``make pa_slice-targets TARGETS_STAGE=final``).
The routed slice of B keeps 1,748 um2 of cells, and the router's DRC check of the final database is
empty. Sign-off on it (``signoff run signoff/pa_slice.toml --only slack,clocks -j 2``) passed, with
+22.2 ps of setup at SS and +6.6 ps of hold at FF.

A whole sign-off run of B (``signoff run signoff/pa_slice.toml -j 2``) passed every check but the
record, whose figures for the old outline no longer held::

  PASS  ir           2 of 2 items passed, 1656 s
  PASS  drc          3 of 3 items passed, 2296 s
  FAIL  record       16 of 18 items passed, 0 s
          fail core_area_um2: 1997.8, recorded as 2074.8 (within 41.5)
          fail wire_length_um: 1.2041e+05, recorded as 1.1614e+05 (within 2.32e+03)
  SIGNOFF FAIL pa_slice (not signed off): 27 passed; failed: record

The figures of size, placement, routing and slack were then written again with ``--only ... --record``.
The whole run was not repeated after that. Static drop read 0.221% on VDD and 0.172% on VSS against
0.3%, and the functional workload 37.5 mW.

Commands: the attempts ran in build folders of their own with the settings given on the command line,
for example ``make BUILD=build_fp2 pa_slice-final THREADS=3 CHANNEL_MIN=17 MACRO_ROW_GAP=0.288``. The
adopted settings are ``MACRO_ROW_GAP`` of 0.288 um and a channel sized by the script, and the slice was
then built again in ``build/`` with ``make pa_slice-final pa_slice-gds THREADS=3``.

Not checked
-----------

The top was not placed against the new outline, which is 0.38 um narrower and 1.62 um lower than the
views it uses now. C was not routed in detail, and its supply pins were not mended.
