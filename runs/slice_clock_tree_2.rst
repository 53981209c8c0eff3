Slice clock tree, second runs
=============================

The fourth routed ``pa_slice`` passed sign-off, but the project's clock check
(``make pa_slice-clocks CLOCK_STAGE=final CLOCK_SPEF=build/pa_slice/final.spef``) read 86 ps of skew at SS
over every flop, latch and SRAM clock pin, against 80 within a level, and the floorplan check
(``make pa_slice-targets TARGETS_STAGE=final``) found 47 loads on one leaf of the scan enable tree,
against ``SCAN_ENABLE_FANOUT`` of 24. These runs decided the SRAMs' branch buffer and how the scan
enable tree survives the repairs.

SRAM branch
-----------

The six SRAMs hang on the trunk of the tree behind one BUFx12f for each row. With the trunk's root near
the clock pin at the south edge, the south row arrived at 148 ps at SS and the flops from 196 to 234 ps,
so the SRAMs led by about 60 ps where their input hold needs about 50 ps less the launching path.

Each trial below ran the clock tree stage on the same detailed placement. The arrivals are the stage's
placement estimates at SS, from the earliest early to the latest late arrival, derates included.

========================================  ===============  ===============  ============================
Trial                                     SRAM clock pins  Registers        Outcome
========================================  ===============  ===============  ============================
BUFx12f on the trunk (fourth route)       147 to 185 ps    191 to 253 ps    86 ps of skew when routed
``MACRO_CLOCK_LEAD`` of 70 ps             183 to 227 ps    185 to 239 ps    no lead left
one branch for all six SRAMs              167 to 316 ps    186 to 238 ps    -9.9 ps of hold at FF, 2,074
                                                                            hold cells
BUFx6f on the trunk                       171 to 209 ps    189 to 247 ps    as BUFx8
BUFx8 on the trunk                        169 to 207 ps    188 to 246 ps    adopted
========================================  ===============  ===============  ============================

The lead setting picks the tree net whose arrival is nearest the lead, but the nets near the SRAMs are
either the trunk, about 130 ps before the registers, or leaf nets about 60 ps later, and the branch
buffer then adds its own 50 to 90 ps. A single branch for the six SRAMs drives 150 um of wire, and the
far rows then arrive later than the registers. A BUFx8 on the trunk takes about 20 ps back from every
row alike, which keeps a lead of about 40 ps. The slice sets ``MACRO_CLOCK_BUFFER`` to BUFx8, and the top
keeps its BUFx12f and its lead.

Paths to and from the SRAM pins were reported in a timing session on the final database with its SPEF,
the flow's two corners and the functional constraints. The SRAMs' 50 ps input hold keeps 20 ps at FF,
and the read path, whose worst end moved from the assembler into the cache row, keeps 34 ps at SS.

Scan enable tree
----------------

The scan stage builds the tree to 24 loads a net, 119 nets in all. The repairs at the clock tree and at
global routing leave ``scan_en`` free for hold, and they merged leaves into nets of up to 47 loads,
130 nets in all at the final stage. Both stages now mark every net of the tree, found from the port
through its buffers, as untouchable for the repairs, and release them afterwards. The buffers may still
be sized. The routed repair (``flow/eco.tcl``) left the tree as it was. The same code runs at the top,
whose tree was not rebuilt in these runs.

Results
-------

All figures are from the final database of the adopted outline (*Slice floorplan, third runs*),
run ``slice_route_4`` before.

===============================================  =====================  =====================
Figure                                           Before                 After
===============================================  =====================  =====================
clock arrival at SS, every sink                  148 to 234 ps          166 to 229 ps
skew at SS, every sink (flops and latches)       86 ps (38 ps)          64 ps (36 ps)
skew at FF, every sink (flops and latches)       52 ps (26 ps)          42 ps (24 ps)
SRAM input hold at SS and FF                     +108.6, +27.1 ps       +96.1, +20.0 ps
read path setup from the SRAMs at SS             +31.5 ps               +34.2 ps
setup at SS (sign-off)                           +11.0 ps               +22.2 ps
hold at SS, TT and FF (sign-off)                 +9.3, +9.7, +6.4 ps    +6.9, +7.7, +6.6 ps
scan enable tree, nets and largest fanout        130 nets, 47           120 nets, 24
===============================================  =====================  =====================

The after column's tree has one net more than the scan stage's, the port buffer's. With the SRAMs'
branch alone changed on the old outline, the check read 172 to 227 ps at SS, 55 ps of skew, and the SRAM
input hold kept 15.6 ps at FF.

Sign-off (``signoff run signoff/pa_slice.toml --only slack,clocks -j 2``)::

  PASS  slack        54 of 54 items passed, 446 s
  PASS  clocks       15 of 15 items passed, 830 s
  figures: period_ns=1 setup_slack_ns=0.022221 hold_slack_ns=0.006628

Sign-off read a mean clock arrival of 211.7 ps at SS (214 ps before), 19 ps of clock skew and 10.8 ps of
port skew at its registers, and 33.7 ps of clock pin slew at TT against 60 (20, 8 and 31 ps before).

Not checked
-----------

The top's scan enable tree was not checked with this code. The SRAM paths rest on the typical-only view
of the fakeram model.
