TILE_BANKS and the slice outline
================================

Both decisions follow the first synthesis (``first_synthesis.rst``) and the binner's own synthesis and
rate measurements at 4, 6 and 8 banks. The binner figures come from synthesis of ``pa_binner`` alone at
the slow corner with a 1000 ps clock, from the RTL of commit e25a10f.

TILE_BANKS
----------

=====  ======  =========  ===========  ===========================================
Banks  Cells   Registers  Worst slack  Random fresh tiles, updates per cycle
=====  ======  =========  ===========  ===========================================
4      19,924  3,737      -46.6 ps     1.47
6      25,945  4,774      -427 ps      1.97
8      37,650  5,795      -723 ps      2.00
=====  ======  =========  ===========  ===========================================

With four banks the whole design synthesizes to 71,473 cells (four slices of 7,956 and a top of
39,649, commit c4093bb), against the planned total of about 110,000. Six or eight banks would bring the
total nearer 110,000, but neither closes 1 ns: the six-bank read multiplexer and the three- and
four-lane issue and unit-index logic miss by 430 to 720 ps before layout. ``TILE_BANKS`` therefore stays
at 4, which meets the plan's two updates per cycle on rows, columns, revisited tiles and runs of one
tile, and gives 1.47 updates per cycle on random fresh tiles, where every update needs a read and a
write on a single-port bank. The throughput target is met on the workload with four banks
(``prims_per_kcycle`` 1002 in the sign-off bench run of commit c4093bb and later).

The size gap to 110,000 is not closed by adding logic. The slice came out at a third of its estimate
of 24,000 cells because its read data is reduced beside each cache row and its arithmetic is narrow;
the top is larger than its estimate of 14,000, mostly in the binner (setup products, write-back buffer
and update lanes) and the output staging.

Slice outline
-------------

The outline is set from the slice's synthesized cell area at 52% utilization. With 1,321 um2 of cells
and six macros of 33.25 x 46.8 um, the floorplan script gives a core of about 85 x 141 um with an
18.6 um channel between the macro columns, the narrowest at which tapped rows still fit, and no
separate south band: the assembler shares the channel. The plan's 100 x 165 um and 30 um channel
assumed 24,000 cells. A gap of about 1.1 um was later opened between stacked macro rows so that the
router can reach the lower pins of each upper macro (``slice_route_3.rst``).
