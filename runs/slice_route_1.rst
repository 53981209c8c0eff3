Slice route, first run
======================

``pa_slice`` was taken from its clock tree through global route, detailed route, fill and the final
database, the GDS and the views (``make pa_slice-final pa_slice-gds pa_slice-views``), and sign-off was run
with ``--only slack,electrical,clocks,sdc,constrained,exceptions,placement,routing,antenna,macros,grid``.
Global routing kept back 25% of the tracks on M2, 20% on M3, 15% on M4 and 10% on M5 and M6, and hold
repair on the global routes aimed at 5 ps.

Results
-------

===========================================  ==================================
Figure                                       Value
===========================================  ==================================
global route overflow, first and repaired    1 and 1 track
cells added by hold repair on global routes  582
router violations after detailed routing     8
setup slack at SS (sign-off)                 +28.7 ps
hold slack at SS, TT and FF (sign-off)       +21.4, +15.8 and +7.8 ps
mean clock arrival at SS, TT and FF          204, 145 and 113 ps
clock skew and port skew (sign-off)          24 and 13 ps
clock pin slew                               33 ps
cells and cell area                          11,046 cells, 1,751.9 um2
wire length                                  115,480 um
===========================================  ==================================

Every group passed but routing, and antenna had nothing to judge, since the kit states no antenna rule.
The routing items that failed were::

  fail rules/Metal_Spacing/M4: 6 ... VSS and _02932_ at 33.180 93.948 um, VSS and _03444_ at 33.180 47.148 um,
       _02676_ and inst:g_row[1].u_cache_row.g_buffer[1].u_sram.u_macro at 51.818 93.912 um and 3 more
  fail rules/Short/M4: 2 ... _02932_ and inst:g_row[0].u_cache_row.g_buffer[0].u_sram.u_macro at 33.209 93.948 um,
       _03444_ and inst:g_row[1].u_cache_row.g_buffer[0].u_sram.u_macro at 33.209 47.148 um

Diagnosis
---------

All eight markers lie where two SRAMs of a column meet, at y = 47.07 um and 93.87 um. The floorplan stacks
the three rows of each column with no gap. ``rd_out[0]`` of the upper SRAM lies 48 nm above its lower edge,
so 48 nm above the lower SRAM's M4 obstruction, and its own VSS strap on M4 starts 60 nm further into the
macro. The M4 tracks pass 18 nm off the pin, and the only access that the router finds runs its wire end
into that strap. The router reports the two macros of each pair as too near, and neither vias kept inside
the pin nor wires off the tracks removed a marker. A gap between the rows cures it (see *Slice floorplan
gap trial*).

Two faults of the flow showed on the way and were mended. The filler cells had no supply, because
placement marks every port net that reaches a macro as untouchable, VDD and VSS included, and the global
connection skips such nets. The fill stage now clears that mark on the supplies first. The final stage
reported -34 ps of hold at SS after extraction, but the timer had not received the extracted wires; the
stage now writes the SPEF and reads it back, and so do the views.

Not checked
-----------

DRC, LVS, power and IR drop were not run. Paths through the SRAMs rest on their typical-only view.
