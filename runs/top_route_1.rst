Top route, first full sign-off
==============================

The top was built from synthesis through the final database and its GDS (``make alioth_pa-gds``) on the
floorplan of *Top floorplan, memory placement* (arrangement C), against the views and the GDS of *Slice
route, fourth run*, and a whole sign-off run was made on it (``signoff run signoff/alioth_pa.toml
--record``), with the shift workload's power and drop run apart (``signoff run
signoff/alioth_pa_shift.toml --only power,ir``). The project's own checks were run on the final
layouts. This is the baseline for closure.

Layout
------

========================================  ===================================
Figure                                    Value
========================================  ===================================
die                                       381.83 x 239.49 um
cells of the top, taps and fill aside     51,838, 8,300.1 um2
port buffers added at the clock stage     229
hold cells, tree and global routes        1,874 and part of 4,366 repairs
global route overflow                     1 on the first pass
router violations after detailed routing  0
repair on the routed database             nothing to repair
setup and hold by the flow, SS            +50.8 ps, +21.0 ps (func)
hold by the flow, FF                      +7.2 ps (func)
========================================  ===================================

The flow's timing leaves out one setup end at -68.2 ps, ``scan_in[0]`` to the SI pin of
``u_register_bridge.request_address[6]``; sign-off times it too (below).

Sign-off
--------

SIGNOFF FAIL: 22 checks passed, 7 failed (equiv, rtl, ir, drc, slack, electrical, sdc), and frozen,
antenna, rebuilt, faults and record not applicable. The run took 2 hours 10 minutes at 8 threads, most of
it in the constraint audits of the test modes.

Failures by class, each at the level, mode and corner where sign-off found it:

================  ==========  ================  ===============================================================
Class             Level       Mode and corner   Figure
================  ==========  ================  ===============================================================
setup             alioth_pa   func SS           -81.7 ps, 1 of 24,004 ends: ``scan_in[0]`` to an SI pin
setup             alioth_pa   shift, capture    -1.743, -1.746, -1.752 ns at SS, TT, FF, 1 end each:
                              SS, TT, FF        ``vtx3_valid`` on phase 3 into ``u_frame_control`` on phase 0
hold              alioth_pa   shift, capture    -221.4, -173.2, -148.1 ps at SS, TT, FF, 222 to 297 ends: the
                              SS, TT, FF        stream inputs into the slices
slew, capacitance alioth_pa   every mode        none
fanout            alioth_pa   every mode        not limited by Liberty or the constraints
port buffers      alioth_pa   every mode        1,172 stream ports reach the slices with no buffer
clocks            alioth_pa   every mode        passes: skew 59 ps and port skew 25 ps by sign-off's own measure
DRC               alioth_pa                     372 M7.W.2 and 4,073 V6.S.1-2-3 markers in the power grid
LVS               alioth_pa                     passes
antennas          both                          not applicable, the kit has no antenna rules
IR, functional    alioth_pa                     2.82% VDD, 2.56% VSS against 2.1%
IR, shift         alioth_pa                     2.74% VDD, 2.53% VSS against 2.1%
power             both                          passes (figures below)
port budgets      alioth_pa                     291 stream inputs and 6 outputs of slice 3 in shift and capture, 346 ps off the mean arrival
equivalence       alioth_pa                     16 slice scan inputs differ from the synthesized netlist
RTL match         alioth_pa                     the same 16 pins, and 162 registers undecided
================  ==========  ================  ===============================================================

At the slice, the whole run of *Slice route, fourth run* passes in every class and mode.

Power and drop:

=====================  =================  =================  =================  =================
Level, workload        Power              Of it macros       Drop VDD           Drop VSS
=====================  =================  =================  =================  =================
slice, functional      37.58 mW           34.98 mW           0.213%             0.214%
slice, shift           21.65 mW           20.40 mW           0.100%             0.099%
top, functional        190.41 mW          178.34 mW          2.824%             2.564%
top, shift             169.07 mW          163.74 mW          2.744%             2.534%
=====================  =================  =================  =================  =================

The top counts each slice with the 37.58 mW of the slice's own functional run in both workloads, and
every SRAM with the requirements' figure, so the shift figures overstate scan shift. The worst drop lies
inside the slices' footprints (``u_slice3`` at 334.1 x 163.2 um on VDD, ``u_slice1`` at 143.2 x 162.8 um
on VSS), where the mesh reaches the slices' M6 pins through stacked vias.

Sign-off excerpts::

  FAIL  electrical   18 of 19 items passed
          fail port_buffers: 1172 ports meet logic with no buffer or pad between: idx0_data[0], ...
  FAIL  slack        41 of 54 items passed
          fail setup/func/SS: -0.081658 ns (at least 0), scan_in[0] to u_register_bridge.request_address[6]$_DFFE_PP_/SI
          fail setup/shift/SS: -1.7433 ns (at least 0), vtx3_valid to u_frame_control.vertex_accepted[3]$_DFF_P_/D
          fail hold/shift/SS: -0.22137 ns (at least 0), idx3_data[6] to u_slice3/idx_data[6]; 222 of 24000 endpoints miss
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.8243 % (at most 2.1), 19.8 mV at u_slice3 (334.125, 163.154)
  FAIL  drc          3 of 5 items passed
          fail rule/M7.W.2: 372 of 'Max. horizontal width of M7 : 640nm' at (156.54, 26.69) in alioth_pa ...
          fail rule/V6.S.1-2-3: 4073 of 'Min. spacing between V6 : 45nm' at (151.47, 27.19) in alioth_pa ...
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed

The DRC deck ran on 188 of the die's 936 windows, as the sign-off command draws them, and 105,710 markers
lie in 17 rules that the kit's stock blocks break too, which it does not judge.

Causes
------

* The scan input counts its 500 ps of func budget from the core registers' mean and crosses into the
  register clock's domain under a 1 ns bound; its pin now stands on the west edge above the strip, far
  from the register bridge that holds the first flop of chain 0.
* In the test modes a slice's stream ports count from its phase clock, which reaches no register at the
  top; the mean arrival that the constraints take then gives the ideal edge, and the slice's registers
  lie about 300 ps after it. ``vtxN_valid`` reaches a top register on phase 0 as well.
* The stream ports are wired straight to the slices' pins, as the plan has them; the top has no rows
  near the slices' north edges.
* The power grid joins the slices' M6 pins and the strip's M6 straps to the M9 mesh by stacked vias,
  whose M7 pads are wider than M7 may be drawn across and whose V6 cuts stand closer than 45 nm.
* The stitching feeds the slices' scan inputs from the top's chains and the lockup latches, which the
  synthesized netlist ties off.

Own checks on the final layouts
-------------------------------

======================================  ============================================================
Check                                   Result
======================================  ============================================================
scan shift, four phases, final netlists  passes: 4 block chains of 5,473 to 5,478 flops flushed, capture
                                         clocked 8,843 flops across the four phases
four-state reset                         passes, RTL and synthesized netlist, 12 control outputs
chain balance                            passes, 0.0% (2,801 to 2,802 flops in the top's chains)
SLVT share                               passes, 16.4% of 51,838 cells
floorplan targets, final DEF             fails one: scan enable fanout 46 against 24 after repair
clocks                                   fails: skew 190 ps within the top (99 over flops), 203 ps
                                         across the block, shift insertion 922 ps; phase separation
                                         2.29 ns at SS passes
flat timing                              func passes but for the scan input's SI end (-68.1 ps at
                                         SS); shift and capture miss as in sign-off
======================================  ============================================================
