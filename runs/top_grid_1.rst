Top power grid, M7 straps
=========================

The whole sign-off run of *Top route, first full sign-off* found two rules broken in the top's power
grid: 372 markers of M7.W.2 (M7 drawn wider than 640 nm across) and 4,073 of V6.S.1-2-3 (V6 cuts closer
than 45 nm). Both lay in the stacks of vias that joined the strip's M6 straps, and the slices' M6 pins,
straight to the M9 mesh: each stack left an M7 pad as wide as the M9 strap, and its V6 cuts took the
default array.

Change
------

The grid now has M7 straps of 0.544 um under the M9 straps, at the mesh's pitch, and joins M6 to M7
with cuts on a 0.078 um pitch, M7 to M8 and M8 to M9 on 0.114 um. The slices' M6 pins meet the M7 straps.

The top was rebuilt from its floorplan through the GDS in a copy of the repository, on the views and
GDS of *Slice route, fourth run*, and sign-off was run with ``--only drc,grid,routing,equiv,rtl`` and then
``--only power,ir``. The equivalence and RTL checks stopped on a trial setting of the copy, which lists
the slices' scan inputs as inserted ports and which the sign-off command refuses; that setting is not
in the repository.

Results
-------

=========================================  ===================  ===================
Figure                                     Top route, first     M7 straps
=========================================  ===================  ===================
DRC markers judged (sign-off)              4,445 in two rules   0
grid and routing (sign-off)                pass                 pass
global route overflow, first pass          1                    0
router violations after detailed routing   0                    0
cells and cell area                        51,838, 8,300 um2    52,266, 8,384 um2
nets rewired by the routed-database repair 0                    276
setup at SS by the flow                    -68.2 ps, 1 end      -145.8 ps, 3 ends
setup at SS over other ends by the flow    +50.8 ps             -2.7 ps, 2 ends
hold at SS and FF by the flow              +21.0 and +7.2 ps    +5.4 and +7.3 ps
static drop, VDD and VSS (sign-off)        2.82% and 2.56%      not judged, 1.90%
=========================================  ===================  ===================

The first setup row is the scan input's paths to the SI pins of the register bridge, which also miss in
the sign-off of *Top route, first full sign-off*. With the M7 straps taking part of M7, two paths
between registers miss by the flow's timing at SS: ``u_position_intake`` by 2.7 ps and the binner's bank
address into bank 3 by 1.8 ps, which the repair on the routed database did not close. The DRC deck ran on 188 of the
die's 936 windows, as the sign-off command draws them.

The drop on VDD was not judged: one feed point of the bump map, which was made from the previous grid,
lay on no VDD wire of this one, and the sign-off command stopped on it. The bump map has been made again
from this grid (192 feed points against 198), and the drop has not been run on it. Power came to
190.46 mW against 190.41 mW.

The repository's flow carries this grid from the commit that adds this record on. The figures of the
README's table come from *Top route, first full sign-off*, and a whole sign-off run of the top with this
grid has not been made.
