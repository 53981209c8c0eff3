Hand-off views, first build
===========================

The requirements' exit criteria hand the slice abstracts, the GDS of both levels and their constraints to
chip integration. Until this run the flow wrote only the views that the top is placed on, and nothing
checked that a fresh session could read them.

Change
------

``make handoff`` now writes each routed level's views to ``build/handoff/LEVEL``, and ``make check-views``
reads them back. Each level gets its GDS (the top's with the slices merged), the abstract, a Liberty view
for the slow, typical and fast corners, the routed netlist, extracted parasitics for each corner and the
constraints of the func, shift and capture modes. A ``MANIFEST`` gives the commit, whether the tree was
clean, and the SHA-256 of every file.

The Liberty views are those of the views stage, each written in a session with its corner alone from
constraints without the ports' driving cell. The top takes ``constraints/alioth_pa.views.sdc`` for this,
which is new and, like the slice's, is the functional mode less ``set_driving_cell``. The parasitics are
extracted as the final stage does, once in a session for each corner. The kit has one set of extraction
rules, so the three files agree with the final stage's to the fifth digit on a few nets.

The constraints are written by the timer from the committed ones on the routed level, with the slow and
fast corners loaded, so that each port budget names the register that the budget counts from. They read
without the project's scripts, which the committed files source. The driving cell is written without its
library, because the slow library's name is unknown in a fast session.

The check runs one session for each mode and corner on the level's netlist, parasitics and constraints,
with the block's abstract and Liberty view at the top. It fails on a file that does not read whole, a
warning once the views are read, an endpoint or input that ``check_setup`` finds unconstrained and no
path delay bounds, and a driver whose parasitics are in the file but were not read. It notes, without
failing, the kit's physical cells without timing, view pins without a timing arc (constant outputs driven
by tie cells) and inputs that reach nothing timed (``clk`` and ``reg_clk`` in the test modes, behind the
held clock multiplexers). It then times the top's Liberty view in a wrapper against flat timing of both
levels' netlists and parasitics, with every port at no delay against its clock port, and lists the ports
where the two differ by more than 5% of the period.

Results
-------

``make handoff THREADS=2`` took 4 min 41 s with the routed levels already built. The top's three
Liberty views took about 70 s of it, and its parasitics and constraints 2 min. ``make check-views THREADS=2`` passed in 2 min 5 s::

    PASS alioth_pa func slow: worst slack max -77.003 worst slack min 22.961; 118 drivers without wires
    PASS alioth_pa shift slow: worst slack max 1459.494 worst slack min -85.597; 118 drivers without wires
    alioth_pa view against flat slow: 2304 port checks, 2 differ by more than 5% of their period;
      the largest difference is +53.1 ps, hold at scan_out[2], the view less the flat timing
    alioth_pa view against flat fast: 2304 port checks, 0 differ by more than 5% of their period

==========================================  ======================  =========================
Figure                                      Before                  After
==========================================  ======================  =========================
hand-off views written                      none                    12 files a level
sessions that read them back                none                    18, all passing
top's view against flat timing, SS          not compared            2 of 2,304 port checks off
top's view against flat timing, FF          not compared            0 of 2,304
top's routed picture                        strip in one grey       12 groups, SRAMs, slices
==========================================  ======================  =========================

The two ports are ``scan_out[1]`` and ``scan_out[2]``, whose hold the view gives 52 and 53 ps more than
flat timing at SS. The functional constraints cut the scan outputs, so no budget rests on them. At the
other outputs the view reads both setup and hold 22 to 31 ps better than flat timing at SS, and 12 to
17 ps at FF, about what the 5% derate makes of a clock-to-output path of 500 ps. The inputs agree within
4.2 ps.

To see the check fail, a copy of the views had the slice's fast parasitics cut at 12 MB and the top's
``csr_ack`` port renamed in its netlist. ``make check-views HANDOFF=build/handoff_damaged`` failed 17
items::

    FAIL pa_slice parasitics fast: pa_slice_fast.spef ends inside a net: 9603 nets opened and 9602 closed
    FAIL pa_slice func fast: the session stopped at step parasitics with status 1
      parasitics: ERROR STA-1670 .../pa_slice_fast.spef line 455791, syntax error at the end of the file.
    FAIL alioth_pa func slow: parasitics: WARNING STA-1650 .../alioth_pa_slow.spef: there is no net csr_ack.
      constraints: WARNING STA-0366 port 'csr_ack' not found. Near it: csr_acknowledge.
    FAIL alioth_pa view against flat slow: view: netlist: WARNING STA-0201 ... instance u_alioth_pa:
      the cell has no pin csr_acknowledge; the connection is left out.

The manifest's checksums failed for both files as well.

The top's routed picture now tells the strip's function groups apart. Cells keep their module's name
only where synthesis kept a register's name, so each unnamed cell takes the group of the nearest named
cell through nets of at most 16 cells. The binner and the output, a fifth of the named cells each, are
split one level down. Cells above the slices' north edge are drawn in a colour of their own. This
layout has none.

Not checked
-----------

The reset inputs of the top carry a path delay and no input delay, which ``check_setup`` counts as
unconstrained and the check takes as bounded. In the test modes the top misses hold at SS by up to
85.6 ps, at the reset synchronizers' first stages from ``por_n`` and ``rst_n``, and by up to 38 ps at the
vertex handshakes. The check reads slack but does not judge it. The GDS was copied, not read back, and
the abstract was read only by the timer. The comparison covers the functional mode alone.
