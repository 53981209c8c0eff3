Top port band, first run
========================

The first whole sign-off of the top (*Top route, first full sign-off*) failed its port buffer check: the
1,172 stream ports (``vtxI_*`` and ``idxI_*``) reached the slices' north pins over wire alone, since the
top had no rows above the slices, which stood 3 um below the die's north edge. An earlier trial
(*Top floorplan, memory placement*, arrangement B) had put such buffers beside their pins with no rows
there, and legalization moved them into the strip, so that ``vtx0_valid`` ran down to the strip and back
up to its slice.

Change
------

The slices now stand 6.2 um below the north edge (``NORTH_GAP``), and the floorplan keeps the rows from
the slices' 2 um halo up to the core's edge: 14 rows, 3.78 um, tapped like the strip's rows. The die grows
from 381.83 x 239.49 um to 381.83 x 242.46 um, 92,579 um2 against the goal of 93,000 um2. The band is split
into one placement region per slice at the middle of each channel. Each region holds that slice's
handshake register (``u_vertex_handshakeI``) and the gate that drives its D pin, which reads
``vtxI_valid`` and ``vtxI_ready``.

Global placement, before it places anything, puts a ``BUFx4`` under every stream pin, inputs and the two
ready outputs of each slice alike. Each buffer takes the free site nearest its pin in the band's rows,
the top rows first, and is fixed there with both of its nets kept from repair. Detailed placement takes
out of the band's regions any buffer that placement or repair added on a net of a handshake register. The
clock stage no longer buffers the stream nets.

The grid needed no change: the core grid's M1 and M2 rails follow the band's rows, and its M5 and M6
straps reach the band as they reach the strip. ``pdngen`` and ``check_power_grid`` passed on both nets.

The floorplan check learned the band. ``stream port buffers`` fails unless every stream port drives
exactly one buffer, in the band and within ``PORT_BUFFER_REACH`` (5 um) of its pin. ``cells in the band``
fails on any cell there other than the port buffers, the cells on their nets, the handshake registers,
taps and fill. Both were seen to fail: on a copy of the placed DEF with one buffer moved 20 um down
(``vtx0_data[0]``, 20.37 um), on one with a strip buffer moved into the band, and on the floorplan's DEF,
where all 1,172 ports are unbuffered. The slices may now stand up to 7 um below the north edge.

Commands: ``make LEVEL=alioth_pa final THREADS=4`` and ``make LEVEL=alioth_pa gds``, then
``signoff run signoff/alioth_pa.toml --only electrical,placement,routing,goals,slack -j 2`` and
``make LEVEL=alioth_pa targets TARGETS_STAGE=final``. The level's
make was called directly, since the top's targets would first rebuild the slice, whose stage scripts
changed too (the changes do nothing at the slice).

Results
-------

The level was built from its floorplan through the final database and GDS on the views and GDS of *Slice
route, fourth run*. Sign-off was run with ``--only electrical,placement,routing,goals,slack``.

=========================================  ===========================  ===========================
Figure                                     Top route, first full        This run
                                           sign-off
=========================================  ===========================  ===========================
die                                        381.83 x 239.49 um           381.83 x 242.46 um
die area against the goal of 93,000 um2    91,445 um2                   92,579 um2, passes
rows above the slices                      none                         14, 3.78 um
stream ports with no buffer (sign-off)     1,172                        0
farthest port buffer from its pin          no buffer                    0.80 um
cells and cell area at the final stage     51,838, 8,300 um2            53,590, 8,501 um2
global route overflow                      1                            0
router violations, final database          0                            0
placement and routing (sign-off)           pass                         pass
setup, func SS (sign-off)                  -81.7 ps, 1 end              -75.9 ps, 1 end
hold, func, worst of SS, TT, FF            passes                       +6.8 ps at FF
hold, shift and capture (sign-off)         -221.4 ps, up to 297 ends    -3.3 ps at FF, 5 ends
=========================================  ===========================  ===========================

The one setup end in func is still ``scan_in[0]`` into an SI pin of the register bridge, which the
pending file lists. In shift and capture the stream inputs no longer miss hold. The buffer adds 40 to 60 ps
to them, and the handshake registers, now clocked by the slices' clocks, give those ports a register to
count from, so this run cannot part the two causes. The five ends that miss by up to 3.3 ps at TT and FF
are ``rst_n`` into ``u_core_reset_sync.stage1``, far from the band. After the global-route repair, four
gcell edges in the strip at x = 224 um stood one track over the router's adjusted capacity, with tracks
free, and none in the band.

In func at SS the stream paths keep +93.6 ps of setup at the slice pins and +193.6 ps at the ready ports,
and the handshake registers +17.5 ps, on the path from ``u_frame_control.core_reset_n`` into the
handshake gate. Hold at FF keeps +33.9 ps at the slice pins, +32.6 ps at the handshake registers and
+69.6 ps at the ready ports (sign-off's timing of the top, with the slice as its Liberty view).

Stream paths
------------

The top's share of a stream path is the delay from the port to the slice pin, or from the slice pin to
the port, on the final database with its extracted parasitics and the functional constraints. The
budget is 650 ps at the slice against 500 ps outside, which leaves the top 150 ps.

==================================  ============  ============  ============  ============
Top's share, ps                     SS, worst     SS, median    TT, worst     TT, median
==================================  ============  ============  ============  ============
1,164 inputs, port to slice pin     60.4          46.3          39.5          30.1
8 ready outputs, slice pin to port  46.8          45.6          31.9          31.7
==================================  ============  ============  ============  ============

The buffer takes 45 to 56 ps of it at SS. The worst input is ``vtx3_data[4]``. The least setup slack at
the slice pins is 87.7 ps at SS, and 146.4 ps at the ready ports.

Flat timing of the routed top over the routed slices (``make LEVEL=alioth_pa flat``) gives the stream
paths in func these slacks, in ps:

==================================  ============  ============  ============
Ends                                Setup, SS     Hold, SS      Hold, FF
==================================  ============  ============  ============
876 slice input registers           +84.5         +103.2        +36.9
4 handshake registers               +9.9          +70.9         +32.0
8 ready ports                       +151.3        +99.9         +43.3
==================================  ============  ============  ============

In func the only setup miss is ``scan_in[0]`` (-70.3 ps, listed), and hold passes at every corner, at
+6.5 ps at FF inside the slices. The handshake registers' setup is the tightest stream figure. Its path
runs from ``u_frame_control.core_reset_n`` in the strip up to the gate in the band, about 150 um, and
the repair at global routing left it at -23.7 ps before the routed database's repair closed it.

What failed or was not checked
------------------------------

* ``make LEVEL=alioth_pa targets TARGETS_STAGE=final`` fails ``cells in the band``: 16 buffers stand
  there that the tree and global-route stages added on the handshake registers' nets, a buffer on each
  output toward the strip and hold buffers on each D pin. A buffer that repair added on a net joined the
  region of the net's driver, and only the detailed placement stage takes such buffers out again. The
  port buffers and their nets are untouched. Every other target passes, but for the scan enable fanout,
  which is listed.
* In shift and capture, ``rst_n`` and ``por_n`` miss hold into their synchronizers' first stages, by up
  to 3.3 ps in sign-off (``rst_n`` alone) and 72.7 ps in flat timing. The pending rows of those checks
  still describe the stream inputs, which now pass.
* The sign-off command asks for the pending rows of ``port_buffers`` and of setup and hold in shift and
  capture to be removed, since nothing fails under them now, and flat timing asks the same of its setup
  rows in shift and capture. The goal ``bench_prims_per_kcycle`` had no figure, since the bench was not
  run.
* Not run: the other sign-off groups (drc, lvs, grid, ir, power, clocks, sdc and the rest), the shift
  simulation and the clock check. The bump map was made from the old die; made again from this grid it
  differs in most feed points, so the drop has not been judged on this outline.
* The slice's stage scripts changed with the top's. Rebuilt from its floorplan through its clock tree in
  a scratch folder, the slice's databases came out byte for byte the same as those of *Slice route,
  fourth run*. The top, rebuilt the same way after a last edit to global placement for levels without a
  band, gave the same final DEF and SPEF as the run judged here.
