Functional ECO, FRAME_CYCLES
============================

The ECO brings the FRAME_CYCLES register (0x40) into the released top's routed database. The frozen
RTL stays as it is; ``eco/frame_cycles_rtl.patch`` adds a 32-bit count of the busy cycles to
``pa_frame_control`` and its read to ``pa_register_file``, and ``make functional-eco`` synthesizes
the patched copy with the release's settings, plans the change (``flow/eco_cones.py``) and builds it
on ``build/alioth_pa/final.odb`` (``flow/functional_eco.tcl``). The figures below are those of the
ECO database that ``make functional-eco`` built on commit a46b7dd; the flow's timing is its own
extraction, which reads the released top 12 ps worse than sign-off does.

Plan
----

``flow/eco_cones.py`` gives every net of both synthesized netlists a signature, its value under
4,096 random patterns of the registers, ports and macro pins that it depends on, and compares the
next-state functions of the registers. Of the 11,208 released registers, the 32 of
``u_register_bridge.read_data`` change; 37 registers are new: the count (``cycle_count``), an
all-ones flag for each of its bytes (``byte_full``) and the delayed busy flag (``busy_before``). Their
cones hold 420 gates of the patched netlist, of which 363 are built and 57 are replaced by 49 nets that
the released gates already carry with the same signature.

==========================================  ==============
Figure                                      ECO
==========================================  ==============
registers added, changed                    37, 32
gates of the cones, built                   420, 363
released nets reused                        49
inputs moved to a nearer buffer copy        78
cells added (registers, gates, repair)      409 (37, 363, 9)
cells removed (the old read cones)          181
cells moved, resized                        0, 0
nets with new or moved pins (the flow)      802
nets rerouted (sign-off's count)            1,386
==========================================  ==============

Timing and clocks
-----------------

======================================  ==================  ==================
Figure                                  released top        after the ECO
======================================  ==================  ==================
setup, hold at SS (flow)                +6.2, +26.1 ps      +6.2, +26.1 ps
setup, hold at FF (flow)                +229.9, +6.5 ps     +229.8, +6.5 ps
flat timing, func at SS, setup, hold    +6.2, +24.6 ps      +6.2, +24.6 ps
top's own sinks at SS; skew             423 to 498; 75 ps   423 to 498; 75 ps
top's own sinks at FF; skew             256 to 311; 55 ps   256 to 311; 55 ps
core clock over the block, SS and FF    84 and 71 ps        84 and 71 ps
chain lengths of the top's flops        2,801 to 2,799      2,838, 2,803, 2,803, 2,799
======================================  ==================  ==================

The new registers join the leaves of the core clock tree nearest them, ``clknet_leaf_62__12650_``
(30, to 64 sinks) and ``clknet_leaf_67__12650_`` (7), and chain 0 after ``u_frame_control.busy``,
on phase 0, which makes chain 0 1.0% longer than the mean. The worst setup after the ECO is the
released path into ``u_binner.u_setup.start_edge[65]``; the new paths have more slack.

What failed on the way
----------------------

* The first patch counted with one adder of 32 bits, which synthesis built as a ripple chain of 26
  gates: it routed at -118.9 ps at SS. A carry from each byte's all-ones flag did not shorten it,
  since synthesis built the flags as chains too. The count now keeps the four flags in registers
  beside it, and starts from the busy flag alone rather than from the slices' handshakes at the
  north edge; its paths then met with margin.
* The repair's legalization moved 13 released cells by one or two sites: the released cells are now
  locked for the whole repair, not only around the stage's own legalization.
* The repair put 11 buffers in the band of port buffers along the north edge, which the floorplan
  check fails: the band is blocked while the new cells are placed and repaired.
* The repair buffered long released wires that the change did not touch, one on the path from
  ``vtx3_valid``, which then failed by 6.8 ps: the untouched nets are held during the repair.
* All 37 new registers on one leaf gave it 71 sinks, which the project's clock check fails (64 at
  most): they now fill the nearest leaves up to 64.
* The goal of at most 1,200 rerouted nets, set from the patched netlist before the first ECO run,
  is missed. Sign-off counts the removed cones' nets (181), the new nets (409), the released nets
  with new or moved pins (393) and the released wires that give way (403), most of them where the
  new cells take sites under released wires on M1 and M2. The first patch, routed plainly, gave
  1,679. Naming the untouched nets to the router as those that give way last, with inputs from the
  nearest buffer copies, changed nothing (1,794). Reuse of released logic by signature cut the
  cones from 389 to 259 gates of that patch (1,505, with two repair rounds), and the final patch
  gave 1,390. Holding every untouched wire as special wiring while the touched nets are routed,
  except the wires on M1 and M2 over the new cells, gave 1,344, and 1,386 once the new registers
  were spread over two leaves. Holding M2 over the new cells as well left four routing markers. The
  miss stands in ``signoff/pending``.

After the release run
---------------------

The release run's sign-off failed the ECO database on slew (*Release 1.1*): the new registers had
taken their scan enables from two far released nets with room under the fanout of 24, and 25 pins of
that branch reached 0.368 ns against 0.32 ns at SS. The flow's own report had listed them. The stage
now gives the new registers two scan-enable buffers of their own (18 and 19 registers), each fed
from the nearest released net with room for one more load, counts the slew and load violators after
the route, and repairs them in a further round when there are any. On the database that it builds
(411 cells added, 181 removed, 0 moved, 1,347 nets rerouted by sign-off's count):

* the flow's report lists no slew or load violator;
* sign-off's parasitics, electrical, slack and corners groups pass (setup +18.2 ps in func at SS,
  hold +21.1, +14.6 and +7.2 ps at SS, TT and FF), and its frozen and placement groups pass;
* the project's clock, flat timing, shift simulation, floorplan and scan target, chain and SLVT
  checks pass, the scan enable tree at 24 loads a net at most.

It had no full sign-off run.

Wires that give way
-------------------

The held route of commit c5889a0 freed every released wire with a shape on M1, V1 or M2 whose first
or last corner fell in a 1 um tile that a new cell touched: 1,075 wires, of which the router moved
365. A count on the routed DEFs (the released top against the ECO database) found that only 168 of
those 365 had a shape on M1 or M2 over a new cell; the rest had been freed for standing near one and
were moved as the router searched. Commit 1b2a32a frees a wire only where one of its shapes on those
layers overlaps a new cell's outline (``ECO_HOLD_MARGIN_NM`` is 0). On the database that it builds
with ``make functional-eco`` (THREADS=8):

==========================================  ==============  ==============
Figure                                      c5889a0         1b2a32a
==========================================  ==============  ==============
wires held, freed over the new cells        53,552, 1,075   54,316, 311
released wires moved by the router          365             200
nets removed, added, with new pins          181, 411, 390   181, 411, 390
nets rerouted (sign-off's count)            1,347           1,182
routing markers after the route             0               0
setup, hold at SS (flow)                    +6.2, +21.9 ps  +6.2, +22.6 ps
==========================================  ==============  ==============

On that database ``signoff run signoff/alioth_pa_eco.toml --only
parasitics,electrical,slack,corners,frozen,placement,goals`` passed its frozen, placement,
electrical (19 of 19), parasitics, slack and corners groups (setup +18.2 ps in func at SS; hold
+21.9, +15.4 and +7.2 ps at SS, TT and FF), and its goals check passed five of six items with
nets_rerouted at 1,182; the sixth, the workload's primitives per 1,000 cycles, needs the bench,
which that partial run left out, and errs there. The project's checks eco-scan, eco-reset,
eco-clocks, eco-chains, eco-vt, eco-targets and eco-flat passed. The goal is met with 18 nets to
spare, so a change to the cones or the placement can bring it back over.

Not checked here
----------------

The sign-off figures of the database of a46b7dd (the command in full, its shift workload, the view
check) come from the release run, *Release 1.1*.
