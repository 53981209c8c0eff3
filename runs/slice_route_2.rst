Slice route, second run
=======================

The second routed ``pa_slice`` changed two things against *Slice route, first run*, both judged at global
route on the same clock tree database before detailed routing: hold repair keeps to the ends that miss its
margin, and global routing keeps back 10% of the tracks on every layer. Sign-off was run again with the same
groups.

Global route trials
-------------------

=========================================  =============  =================  ==================
Tracks kept back, M2 / M3 / M4 / M5 / M6   Hold repair    Overflow, first    Hold cells added
                                                          and repaired
=========================================  =============  =================  ==================
0.25 / 0.20 / 0.15 / 0.10 / 0.10           pads, 5 ps     1 and 1            582
0.25 / 0.20 / 0.15 / 0.10 / 0.10           pads, 0 ps     1 and 11           589
0.25 / 0.20 / 0.15 / 0.10 / 0.10           missed, 10 ps  1 and 0            48
0.10 / 0.15 / 0.15 / 0.10 / 0.10           missed, 10 ps  1 and 1            63
0.10 on every layer                        missed, 10 ps  0 and 0            72
0.05 on every layer                        missed, 10 ps  0 and 3            77
=========================================  =============  =================  ==================

With no option the router's hold repair also pads ends that already meet the margin: at 0 ps it turned
three failing ends (worst -8.0 ps at FF) into 589 buffers. Keeping to the missed ends (an option set in
the tools' make include) met the same 10 ps with 48 to 80. The overflow lay on single gcell edges in the
middle of the channel and beside the output buffers at the south edge, each one track over the reduced
capacity with tracks free. Keeping back 10% removed it, and detailed routing found no new marker.

Results
-------

===========================================  ===================  ===================
Figure                                       First run            Second run
===========================================  ===================  ===================
global route overflow, first and repaired    1 and 1              0 and 0
cells added by hold repair, tree / routes    911 / 582            910 / 72
router violations after detailed routing     8                    8
setup slack at SS (sign-off)                 +28.7 ps             +34.0 ps
hold slack at SS, TT and FF (sign-off)       +21.4, +15.8, +7.8   +15.4, +13.5, +6.3
mean clock arrival at SS, TT and FF          204, 145, 113 ps     202, 143, 112 ps
clock skew and port skew (sign-off)          24 and 13 ps         24 and 14 ps
clock pin slew                               33 ps                32 ps
cells and cell area                          11,046, 1,751.9 um2  10,535, 1,723.5 um2
wire length                                  115,480 um           113,693 um
===========================================  ===================  ===================

Every group passed again but routing, with the same eight markers at the SRAM junctions. Insertion at the
registers, from the router's extraction, runs from 176 to 235 ps at SS and from 93 to 137 ps at FF, and at
the SRAMs from 133 to 172 ps and from 69 to 98 ps. The registers' own spread is 22 ps at SS and 23 ps at
FF. No SRAM input needed a delay cell: their worst hold slack is +28 ps at FF.

What remains
------------

The routing markers need the floorplan gap of *Slice floorplan gap trial*. Hold at FF has 6.3 ps left,
about the 4 to 6 ps that flat timing at the top is known to lose inside a block.

Not checked
-----------

DRC, LVS, power and IR drop were not run. The timing views were written but not read back at the top.
