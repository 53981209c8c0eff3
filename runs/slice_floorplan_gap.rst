Slice floorplan gap trial
=========================

To test the cause of the eight routing markers in *Slice route, first run*, the floorplan of ``pa_slice``
was rebuilt in a scratch build folder with 1.08 um between the SRAM rows of each column, and the flow was
run from there to the final database. The plan's macro places were edited by hand for this trial only:
the middle row moved up by 1.08 um, the north row by 2.16 um, and the die, the core and the north pins
grew by 2.16 um. Nothing else changed.

Results
-------

===========================================  ====================  ====================
Figure                                       SRAMs abutting        1.08 um between rows
===========================================  ====================  ====================
outline                                      85.05 x 140.94 um     85.05 x 143.10 um
router violations after detailed routing     8                     0
router check of the final database           8                     0
macros reported too near                     4 pairs               none
global route overflow, first and repaired    1 and 1               4 and 10
setup WNS at SS (router's extraction)        +0.0 ps               +3.1 ps
hold WNS at FF (router's extraction)         +8.7 ps               +9.9 ps
cell area                                    1,751.9 um2           1,770.1 um2
===========================================  ====================  ====================

The overflow of this trial came from the settings of the time (25% of M2 kept back, hold padding); the
routed flow since keeps 10% and repairs only ends that miss.

Diagnosis and fix
-----------------

A gap between the rows gives the bottom pin of each upper SRAM room on its lower side, and the router
then reaches it clean. The floorplan plan should leave such a gap between stacked SRAM rows, and should
set each macro's origin on the M4 track grid (a multiple of 0.048 um in y), so that the pins, which repeat
every 0.048 um from 0.060 um, lie on tracks. The slice then grows by about 2.2 um in height, which the top's
floorplan must follow. Sign-off was not run on this trial.
