Spare cells, first design
=========================

Release 2.0 carries spare cells at both levels for a later change of the metal layers alone, sized
for a change of the register file and frame control of about 4 flops and 40 gates within 30 um of
the register file, with the same again anywhere in the strip. ``flow/place_spares.tcl`` inserts them
after global placement and ``flow/check_spares.py`` checks them on the final DEF. The figures below
come from the layouts that ``make`` built on commit af83dca, before the
first recording sign-off runs.

Mix
---

The top's mix follows the gates that the FRAME_CYCLES ECO of release 1.1.1 built. The cone planner
(``flow/eco_cones.py``) was run again on the released netlist of 1b2a32a and the patched one, both
synthesized from that commit, and its plan counted by cell: of the 363 gates, ``OA332x1`` 70,
``INVx1`` 65, ``AO32x1`` 50, ``AO21x1`` 29, ``OA22x2`` 22, ``OR2x2`` 15, ``OA211x2`` 15, ``NAND2x1``
14, ``OA331x1`` 13, ``AND2x2`` 8, ``AND5x1``, ``OAI21x1``, ``OR3x1`` and ``NOR2x1`` 7 each, ``OR4x1``
6, and nine cells with 4 or fewer. Scaled to 40 gates this asks for about 8 ``OA332``, 7 ``INV``, 6
``AO32``, 3 ``AO21``, 2 to 3 ``OA22`` and one or two of the rest. The slice has had no change of its
own, so its mix follows the logic cells of its synthesized netlist (``INV`` 1,794, ``AO32`` 948,
``OA332`` 664, ``FA`` 322, ``AO21`` 247, then the simple gates).

==========  ==========================================================================  =====  =====
Level       Group                                                                       Flops  Gates
==========  ==========================================================================  =====  =====
pa_slice    2 SDFHx1, 3 INVx1, 3 AO32x1, 2 OA332x1, 2 AO21x1, one each of FAx1, NOR2x1,     2      18
            NAND2x1, AND2x2, OR2x2, OA22x2, XOR2x2, OAI21x1
alioth_pa   3 SDFHx1, 4 OA332x1, 4 INVx1, 3 AO32x1, 2 AO21x1, one each of OA22x2, OR2x2,     3      24
            OA211x2, NAND2x1, NOR2x1, AND2x2, AND3x1, OAI21x1, OA331x1, OR3x1, OR4x1
==========  ==========================================================================  =====  =====

The gates are LVT, since a metal-only change cannot swap a flavour, and the flops RVT like the
design's. Each group's inputs are held by one ``TIELOx1``.

Grid
----

A group stands in each square of the grid (20 um in the slice, 36 um at the top) that is at least a
quarter logic area, at the point of that area nearest its centroid, and groups are added until the
logic area, sampled every 2 um over the rows, lies within the reach (20 um, 30 um) less a margin of
3 or 4 um. The band above the slices, the channels between them, the halos and the top's channels
(points whose distances to their two nearest macros or slices add up to 20 um at most) are outside
the logic area, in the insertion and in the check alike. In the slice the logic area is the channel
between the macro columns, and its seven groups stand in one column about 20 um apart.

==================================  ===================  ====================
Figure (final DEF)                  pa_slice             alioth_pa
==================================  ===================  ====================
groups, spares, tie cells           7, 140, 7            29, 783, 29
spare flops                         14                   87
placed cells with, without spares   10,933, 10,786       53,062, 52,250
spares' share of cells, of area     1.34%, 1.08%         1.53%, 1.25%
farthest logic cell from a group    15.3 um (reach 20)   25.2 um (reach 30)
cells outside the logic area        none                 3,084 (band, channels)
slice utilization, without, with    51.58%, 52.31%       n/a
==================================  ===================  ====================

The register file's 289 cells lie between (60.1, 0.3) and (81.1, 10.5) um, beside the western bank
column. Groups 0 and 1 lie 7.0 and 24.7 um from that box; their 6 flops and 48 gates hold 8
``OA332x1``, 8 ``INVx1``, 6 ``AO32x1`` and 4 ``AO21x1``, which covers a change of 4 flops and 40 gates
in the histogram's proportions, and any other two groups of the strip hold the same again.

Each bit of the ID register's revision field has its own tie cell, kept through synthesis, and the
insertion fixes a tie of the other value (``revision_alternate_N``) beside it, the eight pairs side
by side in one row where placement had put the ties, clear of the taps.

What failed on the way
----------------------

* The first insertion put the groups among the cells of the global placement. Cells that the tree
  and the repairs added later fell outside that cover, and the check failed the top on 1,224 cells:
  1,180 in the band and 44 at the strip's ends and in the pin channels of the memory columns, up to
  53 um from a group. The groups now cover the logic area itself, and the band and channels are
  outside it in the insertion and in the check.
* The first channel rule took gaps between macros in x alone and let a group into the corridor
  between a staging SRAM and slice 0 (at 15 x 87 um). A point is now in a channel where its
  distances to its two nearest macros or slices add up to 20 um at most, which also covers corners.
* Groups of 21 at the top left the two groups within 30 um of the register file with 4 flops and
  38 gates. The groups now hold 27 cells, and the share of cells rose from 1.3% to 1.5%.
* Dont-touch on an instance stops every change of its connections (ODB-0369), so the stitching
  and the tree could not join the spare flops; they are freed for those two steps alone. The scan
  enable net is dont-touch from global placement on (ODB-0373), and is freed while the spares join
  it.
* The revision ties lay on top of one another after global placement, so their partners were placed
  beside ties that legalization then moved apart. The pairs are now fixed in one row.
* With the spares on its scan enable tree, the slice's repair after the tree rebuffered a net above
  the leaves to 25 loads, which the floorplan check fails (limit 24). After each repair, loads over
  the limit now move to the nearest net of the tree above the leaves with room, never to one below
  them (one load in the slice, none at the top).
* With 87 spare flops on the core tree, the western bank's clock group took a tap that left it
  46 ps ahead of the registers, and the top's skew within the level read 89 ps against 80. Up to
  twenty taps are now tried instead of six, and the skew reads 61 ps at SS and 47 ps at FF.

Not checked here
----------------

No change was built from the spares. Whether a given change routes in the metal layers alone, and
its timing, are for the metal-only ECO. The repair reports each group's tie cell among the constant
outputs with too many loads for it to touch (RSZ-9918); the ties stay as they are.
