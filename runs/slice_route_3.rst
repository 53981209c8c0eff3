Slice route, third run
======================

The third routed ``pa_slice`` takes the floorplan of *Slice floorplan gap trial* into the flow and mends the
placement's rule for untouchable nets. It was built from the floorplan through the final database, the
views and the GDS (``make pa_slice-views pa_slice-gds``), and sign-off was run with
``--only slack,electrical,clocks,sdc,constrained,exceptions,placement,routing,macros,grid``.

Changes
-------

The floorplan now leaves 1.104 um between the SRAM rows of each column (at least the 1.08 um of the
trial) and sets each SRAM's origin on a multiple of 0.048 um in y, so that the SRAM pins, which repeat at
that pitch from 0.060 um, lie on the M4 tracks. The outline grows from 85.05 x 140.94 um to
85.05 x 143.37 um, and the band below the stack is 0.21 um.

Global placement marked every net from a port to a macro as untouchable. In the slice that caught
``clk``, ``VDD`` and ``VSS``, because they reach the SRAMs. The rule now keeps to signal nets that reach a
hardened block, which only the top has, so the clock stage and the fill stage no longer clear the mark
by hand.

Results
-------

===========================================  ===================  ===================
Figure                                       Second run           Third run
===========================================  ===================  ===================
outline                                      85.05 x 140.94 um    85.05 x 143.37 um
gap between SRAM rows                        none                 1.104 um
global route overflow, first and repaired    0 and 0              2 and 2
cells added by hold repair, tree / routes    910 / 72             954 / 63
router violations after detailed routing     8                    0
routing markers at sign-off                  8                    0
setup slack at SS (sign-off)                 +34.0 ps             +17.5 ps
hold slack at SS, TT and FF (sign-off)       +15.4, +13.5, +6.3   +15.9, +15.9, +7.0
mean clock arrival at SS, TT and FF          202, 143, 112 ps     207, 146, 112 ps
clock skew and port skew (sign-off)          24 and 14 ps         26 and 13 ps
clock pin slew                               32 ps                33 ps
cells and cell area                          10,535, 1,723.5 um2  10,606, 1,730.7 um2
wire length                                  113,693 um           115,697 um
===========================================  ===================  ===================

Every group passed::

  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  macros       7 of 7 items passed
  PASS  routing      5 of 5 items passed
  PASS  slack        54 of 54 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       15 of 15 items passed
  PASS  constrained  26 of 26 items passed
  PASS  sdc          29 of 29 items passed
  SIGNOFF PARTIAL pa_slice (not signed off): 10 passed

The overflow is two gcell edges, each two tracks over the reduced capacity with tracks free, and the
detailed router left no marker. Setup slack fell by 16.5 ps against the second run. The placement is new,
and its worst path again runs from the SRAM read data into the assembler. The routed views
(``views/routed``), which the top now places against, come from this run.

What remains
------------

Hold at FF has 7.0 ps left, about the 4 to 6 ps that flat timing at the top is known to lose inside a
block. The planned utilization is 48.1%, under the 52% target, since the channel is held at its 18 um
minimum, and the floorplan check (``make pa_slice-targets``) now fails on it, 48.09% against 52 +- 2,
where the outline without the gap gave 51.9%. The gaps and the taller core add about 200 um2 that no cell
can use, inside the SRAMs' halos. With the channel at exactly 18 um the best is about 49.5%, so the target
needs a narrower halo beside the SRAMs, a lower channel minimum, or a decision on the target itself. Sign-off's own figures take a core of 14.5 x 142.8 um and give a utilisation of 535%, which none of
these groups judges. The first
static IR estimate inside the slice (*Power grid, first estimate*) is 0.75% against the 0.3% share.

Not checked
-----------

DRC, LVS, antenna, power and IR drop were not run by sign-off. Paths through the SRAMs rest on their
typical-only view.
