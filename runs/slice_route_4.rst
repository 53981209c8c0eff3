Slice route, fourth run
=======================

The fourth routed ``pa_slice`` is the first to pass a whole sign-off run
(``signoff run signoff/pa_slice.toml --record``): SIGNOFF PASS, 28 checks passed, the rest not
applicable. It was built from synthesis through the final database, the views and the GDS
(``make pa_slice-views pa_slice-gds``).

Changes
-------

* The vertex and index inputs take ``set_input_delay -min -25``, so that the slice keeps 25 ps of hold at
  them. The top can put no cell on these wires, and at FF its clock reaches slices 0 and 3 up to about
  25 ps after its own registers' mean, which is where the stream inputs count from (*Top clock tree,
  stream port reference*). With -35 ps the hold padding cost 9.2 ps of setup at SS on the index inputs.
* Every switching input gets a buffer beside its pin, ``scan_en`` and ``scan_mode`` too, which the port
  buffering passes over under case analysis. The slice has 441 port buffers.
* A repair stage on the routed database (``flow/eco.tcl``) times the extracted routes and, where setup
  misses or hold is under 5 ps, repairs and rewires only the nets whose pins moved. A first whole run
  without it missed hold at SS by 1.4 ps on ``pos_ready``; the stage then resized cells and rerouted
  9 nets, with no cell added.
* The M5 straps stand at 2.88 um instead of 4.32 um. A first whole run missed the slice's share of static
  drop on VDD, 0.30086% (2.11 mV at ``clkbuf_macro_2``, 42.9 x 143.1 um) against 0.3%, at the north
  edge of the channel, where the last M6 strap lies 4 um below the rows.

Results
-------

==========================================  ===================  ===================
Figure                                      Third run            Fourth run
==========================================  ===================  ===================
setup slack at SS (sign-off)                +17.5 ps             +11.0 ps
hold slack at SS, TT and FF (sign-off)      +15.9, +15.9, +7.0   +9.3, +9.7, +6.4
mean clock arrival at SS                    207 ps               214 ps
clock skew and port skew (sign-off)         26 and 13 ps         20 and 8 ps
clock pin slew                              33 ps                31 ps
cells and cell area                         10,606, 1,730.7 um2  10,709, 1,744.9 um2
power on the functional workload            not run              37.6 mW
static drop, VDD and VSS                    not run              0.213% and 0.214%
routing markers, DRC, LVS                   0, not run, not run  0, 0, passes
==========================================  ===================  ===================

Of the power, 35.0 mW is the six SRAMs, their Liberty power and the requirements' 3.0 mW each that the
locked limits add, and 2.6 mW is the cells. The functional workload is the latency run, whose ``prim_ready``
waits mimic the top's rotation between slices.

Sign-off, excerpt::

  PASS  slack        54 of 54 items passed
  PASS  ir           2 of 2 items passed
          pass drop/VDD: 0.21271 % (at most 0.3), 1.49 mV at clkbuf_macro_2 (42.12, 142.02)
  PASS  drc          3 of 3 items passed
          note: 22196 markers lie in 12 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed
  PASS  coverage     3 of 3 items passed
  SIGNOFF PASS pa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The DRC deck ran on 36 of the slice's 135 windows, as the sign-off command draws them. The fakeram
models have no layout, so LVS traced the metal to their LEF pins. 56 of 9,845 compare points of the RTL
check rest on 20,000 random cycles rather than a proof, all in the assembler's product registers.
