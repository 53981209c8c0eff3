Top power grid, M9 at half the mesh pitch
=========================================

The top was built from synthesis through its GDS (``make alioth_pa-final alioth_pa-gds``) with the M7
straps of *Top power grid, M7 straps*, and the static drop of both rails was judged on both workloads
(``signoff run signoff/alioth_pa.toml --only power,ir,grid`` and the same with
``signoff/alioth_pa_shift.toml``). Both rails passed the top's share of 2.1% on the functional workload,
VSS with little room (2.02%), and the worst drop lay at the slices' supply pins.

Cause
-----

The analysis gives each slice a single node, at its centre, for all of its M6 pins. The drop there
follows the mesh between the bumps and the slices' footprints more than the vias down to M6: in the
estimate below, twice as many M7 straps, and so twice the vias onto the slices' pins, gained less than a
denser M9. The bumps form a checkerboard on a 50 um pitch, and the mesh pitch of 50 / 4.5 um put two
straps of the pad's net under the pads of every other row, but only one under the rest. Half of the pads
fed their net at three points on a single 1.6 um strap.

A drop estimate on the grid stage's database (OpenROAD's ``analyze_power_grid`` with the kit's
sheet resistances, the bump map and only the slices and SRAMs drawing current) compared some changes:

=====================================================  ============  ============
Grid                                                   VDD           VSS
=====================================================  ============  ============
M7, M8 and M9 at 11.11 um (as before)                  1.70%         2.09%
M7 straps at 5.6 um                                    1.40%         1.81%
M9 at 5.555 um                                         1.32%         1.24%
M8 and M9 at 5.555 um                                  0.93%         0.93%
=====================================================  ============  ============

Change
------

The M9 straps stand at half the mesh pitch, 5.555 um (50 / 9 um), so that every pad lies over two or
three straps of its net, and the bump map was made again from the new grid (``make alioth_pa-bumps``,
360 feed points against 192). M8 and the M7 straps keep 11.11 um. With M8 at 5.555 um as well, the
extra vias onto the M7 straps changed the clock stage's wire estimates slightly, and the rebuilt top
came out with register setup at +21.6 ps against +66.9 ps at SS, so that choice was dropped. With M9
alone, every stage up to the routed database gives the same cells and the same wires as before, and only
the extraction sees the new M9.

The shift workload now counts each slice with the 21.65 mW of the slice's own shift run
(``signoff/pa_slice_shift.toml``, *Slice route, fourth run*), given as ``power.macro_mw.pa_slice`` in
``signoff/alioth_pa_shift.toml``. Before, the sign-off command took the slice's functional run, 37.58 mW,
for both workloads.

Results
-------

Static drop by sign-off, against the top's share of 2.1%:

=========================  ===========  ==========================  ==========================
Workload, rail             Power        Before (M7 straps)          M9 at 5.555 um
=========================  ===========  ==========================  ==========================
functional, VDD            190.47 mW    1.813%, 12.7 mV             1.486%, 10.4 mV
functional, VSS            190.47 mW    2.021%, 14.1 mV             1.470%, 10.3 mV
shift, VDD                 105.34 mW    1.041%, 7.28 mV             0.853%, 5.97 mV
shift, VSS                 105.34 mW    1.151%, 8.06 mV             0.839%, 5.87 mV
=========================  ===========  ==========================  ==========================

Both columns of the shift workload already count the slices at their shift power. With each slice at
its functional 37.58 mW, *Top route, first full sign-off* read 2.74% and 2.53% at 169.07 mW on the grid
before the M7 straps. The worst drop still lies at the slices' nodes (``u_slice2`` on VDD, ``u_slice3``
on VSS). Sign-off lines of the final grid::

  drop/VDD 1.4857 % (at most 2.1), 10.4 mV at u_slice2 (238.653, 163.154)
  drop/VSS 1.4704 % (at most 2.1), 10.3 mV at u_slice3 (334.125, 162.77)
  drop/VDD 0.85343 % (at most 2.1), 5.97 mV at u_slice2 (238.653, 163.154)   (shift)
  drop/VSS 0.83857 % (at most 2.1), 5.87 mV at u_slice3 (334.125, 162.77)    (shift)

The ir check itself still fails on the four rows of the open items that name this drop, since nothing
fails under them any more.

Timing by the flow (``build/alioth_pa/reports/final.txt``, func):

========================================  ===================  ===================
Figure                                    Before               M9 at 5.555 um
========================================  ===================  ===================
setup at SS, register paths               +66.9 ps             +66.9 ps
setup at SS, ``scan_in[0]`` to an SI pin  -77.0 ps             -78.9 ps
setup at FF                               +286.9 ps            +285.9 ps
hold at SS                                +23.0 ps             +22.5 ps
hold at FF                                +6.6 ps              +6.8 ps
cells and cell area                       52,084, 8,346.5 um2  52,084, 8,346.5 um2
========================================  ===================  ===================

The signal wires of the two final databases are the same, so the differences come from the extraction
of the wires under the denser M9.

The new grid uses the vias of the old one: V8 arrays of 40 nm cuts at 74 nm spacing (57 nm is the
rule), and M9 straps 1.18 um apart, against 1.0 um for wires over 1 um wide. The grid's M1 to M8 and
their vias are unchanged from *Top power grid, M7 straps*, whose DRC found no judged marker.

The drop maps of the final grid are ``doc/images/alioth_pa_ir_func.png`` and
``doc/images/alioth_pa_ir_shift.png``, drawn from the ir check's pin voltages by ``flow/ir_picture.py``.
A slice is one node in the analysis, so its whole footprint shows that node's drop. Each was drawn from
the ir folder and the layout of its sign-off run::

  python3 flow/ir_picture.py --ir OUT/ir --def OUT/layout/final.def --supply 0.7 --limit 2.1 \
    --lef build/pa_slice/views/routed/pa_slice.lef $PLATFORM_DIR/lef/fakeram_256x64.lef \
    $PLATFORM_DIR/lef/fakeram_256x128.lef --output doc/images/alioth_pa_ir_func.png

Not checked
-----------

* The sign-off DRC (``--only drc``) was started on the final GDS and had not finished at the time of
  this record. In its place the kit's deck, cut down to its M7, M8 and M9 and V6, V7 and V8 rules, ran
  over the whole GDS in KLayout: no marker on M9 or V8, and 114 markers of V6.M7.AUX.2 and
  V7.M8.AUX.2 inside the M6 to M7 and M7 to M8 via arrays, which this change leaves as they were and
  which the sign-off of *Top power grid, M7 straps* did not count.
* The grid with M8 and M9 both at 5.555 um was estimated and built but not judged by sign-off.
* Current density is not judged (the kit gives no limit), and no whole sign-off run was made. Timing is
  the flow's own.
* The shift figure of the slice is typed into ``signoff/alioth_pa_shift.toml``, and the sign-off command
  notes that the slices' power there is an estimate. It must be set again when the slice's shift run
  changes.
* The bump map is generated from the grid stage's DEF and has to be made again (``make alioth_pa-bumps``)
  whenever the floorplan changes the die or the core.
