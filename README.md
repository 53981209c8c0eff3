# Alioth-PA

Alioth-PA is the primitive assembler of a tiled mobile GPU. Each of the four shader clusters writes
shaded vertices and index words into its own slice, which forms points, lines and triangles, culls
those that face away, have no area or lie outside the view volume, and finds the range of tiles that
each survivor can touch. The top merges the slices' primitives in batch order, bins them into
per-tile lists and writes the lists, the primitive records and the vertex positions to memory through
a 128-bit AXI4 write master. The block is built in ASAP7 with its core clock at 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C), as four copies of one hardened slice (`pa_slice`) under a top
(`alioth_pa`), and is signed off in three modes: `func`, `shift` and `capture`.

![The routed top: four slices in a row along the north, the strip below them with a staging SRAM and a column of two tile-state banks at each end](doc/images/alioth_pa_routed.png)

The picture is the routed top of run *top_route_1*; `doc/images/pa_slice_routed.png` is the routed
slice of run *slice_route_4*. Both are drawn by `flow/picture.py`, cells and macros without wires.

## Targets and results

Figures come from the runs named, built from commit 70f6589, whose layout inputs are those of the
commit that carries this table, unless another commit is given. Run records are in `runs/`, and
`runs/signoff.csv` holds the recorded sign-off figures.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 28 checks | slice_route_4 |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL, 22 checks passed, 7 failed (equiv, rtl, ir, drc, slack, electrical, sdc) | top_route_1 |
| primitives per 1,000 cycles, workload | at least 1000 | 1002 | top bench `+test=workload`, top_route_1 sign-off |
| index to primitive latency | at most 10 cycles | 9 | slice bench `+test=latency`, slice_route_4 |
| slice setup and hold at SS, TT, FF | at least 0 | +11.0 ps; +9.3, +9.7, +6.4 ps | slice_route_4, sign-off, every mode |
| top setup in func at SS | at least 0 | -81.7 ps at one end, the scan input to an SI pin; +66.8 ps over every other end | top_route_1, sign-off |
| top hold in func | at least 0 | +22.3, +15.2, +7.1 ps at SS, TT, FF | top_route_1, sign-off |
| top setup and hold in shift and capture | at least 0 | -1.74 ns setup, one end; -221 ps hold, 222 ends | top_route_1, sign-off |
| flat timing, func, every corner | at least 0 | setup -68.1 ps at the same one end, hold +8.4, +9.0, +6.5 ps | `make alioth_pa-flat`, top_route_1 |
| routing markers, DRC, LVS | 0, 0, passes | slice 0, 0, passes; top 0, 4,445 markers in two rules, all in the power grid's via stacks, LVS passes; with the grid's M7 straps the top's DRC passes | sign-off; the grid change in top_grid_1, `--only drc,grid,routing` |
| ports with a buffer | every switching port | slice all; top misses the 1,172 stream ports | sign-off electrical |
| core clock insertion from the block pin | at most 600 ps | 230 to 433 ps at SS | `make alioth_pa-clocks` on the routed top |
| core clock insertion inside a slice | at most 350 ps | 148 to 234 ps at SS | `make pa_slice-clocks` on the routed slice |
| clock skew within a level, at SS | at most 80 ps | slice 86 ps (38 over flops), top 190 ps (99 over flops) | the same |
| clock skew across the block, at SS | at most 100 ps | 203 ps | `make alioth_pa-clocks` |
| shift clock insertion from `test_clk` | at most 710 ps | 922 ps at SS | the same |
| separation of shift phases | at least 2 ns | 2.29 ns at SS, 2.40 ns at FF | the same |
| SLVT share | at most 28% | slice 9.9%, top 16.4% | `make LEVEL-vt` on the final DEFs |
| scan chain balance | within 10% of the mean | slice 0.1%, top 0.0% | `make LEVEL-chains` |
| scan shift simulation of the final netlists | every chain flushed | passes: slice 668 to 669 flops, block chains 5,473 to 5,478 | `make LEVEL-scan SCAN_STAGE=final` |
| four-state reset, no unknown control output | passes | passes at both levels, RTL and netlist | `make LEVEL-reset` |
| slice utilization at the floorplan | 52% | 48.1% | slice_route_4 |
| channels between slices | at most 12 um | 10.42 um | top_route_1 |
| static IR drop, functional workload | slice 0.3%, top 2.1% | slice 0.21%, top 2.82% VDD and 2.56% VSS | sign-off ir |
| static IR drop, shift workload | slice 0.3%, top 2.1% | slice 0.10%, top 2.74% VDD and 2.53% VSS | `signoff/LEVEL_shift.toml`, power and ir |
| power, functional and shift workload | | slice 37.6 and 21.7 mW, top 190.4 and 169.1 mW, each slice counted at its functional 37.6 mW | the same |
| line and branch coverage | at least 90% | slice 100 and 100%, top 99.9 and 99.5% | sign-off coverage |
| mutants caught, all and control | 85% and 70% | slice 100 and 100%, top 86.7 and 85% | sign-off mutants |
| placed cells | about 110,000 | 51,838 at the top and 10,709 in each slice, 94,674 in all | top_route_1, slice_route_4 |

Other throughput figures of the top bench (top_route_1 sign-off): strips 815, a mesh on about two tiles a
primitive 951, a mesh with a quarter culled 799, and fresh tiles 419 primitives per 1,000 cycles. The
strip is bounded by its one index word per vertex, and the fresh-tile frames by the output bandwidth
of primitives that share no vertex.

## Status

The slice is signed off: a whole `signoff run` on `pa_slice` gives SIGNOFF PASS (run slice_route_4).
The top is routed to GDS with the slice's routed views and GDS merged in, and a whole `signoff run` on
`alioth_pa` gives SIGNOFF FAIL. Every failing item stands in `signoff/pending` with its figure, and
`runs/top_route_1.rst` counts them by class. This is the baseline for closure.

The RTL is frozen at commit c4093bb: every file under `rtl/` and `models/` is as it was there. The
routed runs of both levels call for no RTL change: in func at SS every path between registers meets
setup by sign-off, the worst with 66.8 ps, and every miss above lies in the constraints, the ports or
the grid. A later RTL change needs a reason from a report, a review or a failing test.

Open, each with its figure in `signoff/pending`:

- The top's 1,172 vertex and index ports reach the slices over wire alone, as the plan has them, and
  sign-off asks for a buffer at every switching port.
- In shift and capture the stream ports count from the ideal edge of the slice's phase, since the mean
  arrival that the constraints take sees no register of a slice's clock at the top; their hold misses
  by up to 221 ps. `vtxN_valid` also reaches a top register on phase 0, which misses setup by 1.74 ns
  against the 4 ns budget on phase N.
- The scan input's path to its first flop misses setup in func by 81.7 ps at SS.
- The top's equivalence and RTL checks find the slices' scan inputs rewired by the stitching. The
  sign-off command's `[[inserted]]` key takes top ports alone and refuses a slice pin, so these rows
  are marked `tool:`, and the scan shift simulation of the final netlists, which flushes every chain
  through those pins, stands in for them.
- Static IR drop at the top is 2.82% against 2.1%: the M8 and M9 mesh needs more metal.
- The power grid's via stacks from M6 to M9 broke two rules, M7.W.2 and V6.S.1-2-3, with 4,445
  markers in run top_route_1. The grid now has M7 straps and passes DRC (run top_grid_1), but a whole
  sign-off run of the top has not been made with it, and by the flow's own timing two register paths
  then miss setup at SS by 2.7 and 1.8 ps.
- Clock skew is over its budget at the top (190 and 203 ps) and in the slice (86 ps), where the
  SRAMs' early branches count, and the shift clocks reach the top's registers in 922 ps against 710.
- Repair after routing gives the scan enable tree up to 47 loads a net against 24 at both levels.
- The slice starts at 48.1% utilization, since its six SRAMs bound the outline.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` (what `bash .ci/run` calls) | the test command: sign-off of the sources at both levels (lock, design, bench, coverage, mutants), synthesis, the slice's layout through detailed placement, its equivalence with the RTL, early sign-off of both levels and the floorplan and scan target check |
| `make signoff` | both levels rebuilt to GDS, the sign-off command in full on each level and on the shift workload for power and drop, then the project's own checks on the final layouts and the flat timing; every step runs and a line each reports it |
| `make synth` | synthesis of both levels |
| `make pa_slice-final pa_slice-gds pa_slice-views` | the slice's routed database, GDS and views |
| `make alioth_pa-final alioth_pa-gds` | the top's routed database and GDS, on the slice's views |
| `make LEVEL-scan`, `LEVEL-reset`, `LEVEL-clocks`, `LEVEL-chains`, `LEVEL-vt`, `LEVEL-targets`, `alioth_pa-flat` | the project's own checks |

The design is judged by the machine's `signoff` command, which the project needs beside the design
tools; only its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence
tools, their versions and the step that each runs are listed in `tools/README.rst`. Build results go to
`build/`, which is never committed.

| Folder | Contents |
| --- | --- |
| `doc/` | plan (the specification with its floorplan and clocking), interface, design review, integration notes |
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/`, `top/` |
| `models/` | behavioural models of the three SRAM macros |
| `model/` | bit-accurate reference model and the case generator |
| `tb/`, `tests/` | testbenches, generated cases, scan shift and reset checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, repair, picture and check scripts |
| `tools/` | make include, synthesis script, equivalence job |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending items, design descriptions |
| `runs/` | run table, run records and recorded sign-off figures |
