# Alioth-PA

Alioth-PA is the primitive assembler of a tiled mobile GPU. Each of the four shader clusters writes
shaded vertices and index words into its own slice, which forms points, lines and triangles, culls
those that face away, have no area or lie outside the view volume, and finds the range of tiles that
each survivor can touch. The top merges the slices' primitives in batch order, bins them into
per-tile lists and writes the lists, the primitive records and the vertex positions to memory through
a 128-bit AXI4 write master. The block is built in ASAP7 with its core clock at 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C), as four copies of one hardened slice (`pa_slice`) under a top
(`alioth_pa`), and is signed off in three modes: `func`, `shift` and `capture`.

![The placed top: four slices in a row, the strip with the tile-state banks and staging SRAMs along the south](doc/images/alioth_pa_placed.png)

The picture is the placed top of run *top_place_1*; `doc/images/pa_slice_routed.png` is the routed
slice of run *slice_route_3*. Both are drawn by `flow/picture.py`.

## Targets and results

Figures come from the runs named, on commit 724683e unless another commit is given. Run records are
in `runs/`.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| primitives per 1,000 cycles, workload | at least 1000 | 1002 | top bench `+test=workload`, sign-off bench run, commit 9a67d63 |
| index to primitive latency | at most 10 cycles | 9 | slice bench `+test=latency`, commit c4093bb |
| slice setup slack at SS, routed, sign-off | at least 0 | +17.5 ps | slice_route_3 |
| slice hold slack at SS, TT, FF, sign-off | at least 0 | +15.9, +15.9, +7.0 ps | slice_route_3 |
| slice routing markers | 0 | 0 | slice_route_3 |
| top setup slack at SS, placed, ideal clocks | at least -50 ps | +37.4 ps | top_place_1 |
| top routed timing | at least 0 | not reached | top_clock_tree_1 (tree did not converge) |
| core clock insertion inside a slice | at most 350 ps | 137 to 232 ps at SS | `make pa_slice-clocks` on the routed slice |
| clock skew within the slice | at most 80 ps | 95 ps with the SRAMs, 43 ps over flops | the same |
| block insertion, block skew, shift clocks, phase separation | 600 ps, 100 ps, 710 ps, 2 ns | not measured | the top has no clock tree yet |
| SLVT share | at most 28% | slice 8.2%, top 11.6% | `make LEVEL-vt`, top_place_1 |
| scan chain balance | within 10% of the mean | slice 0.1%, top 0.0% | `make LEVEL-chains`, placed levels |
| scan shift simulation, every chain | passes | passes on the placed slice and a placed top | `make LEVEL-scan`, commit 7530c45 |
| four-state reset, no unknown control output | passes | passes at both levels | `make LEVEL-reset` |
| slice utilization at the floorplan | 52% | 48.1% | slice_route_3 |
| channels between slices | at most 12 um | 10.42 um | top_place_1 |
| static IR drop, top share at the slice pins | 2.1% | 3.21% (estimate) | power_grid_1 |
| static IR drop, slice share | 0.3% | 0.75% (estimate) | power_grid_1 |
| line and branch coverage | at least 90% | slice 100 and 100%, top 99.9 and 99.5% | sign-off coverage, commit 9a67d63 |
| mutants caught, all and control | 85% and 70% | slice 100 and 100%, top 83.3 and 85% | sign-off mutants, commit 9a67d63 |
| equivalence of the placed slice with the RTL | proved | proved | `make equivalence-pa_slice` |
| placed cells | about 110,000 | 71,473 synthesized | `runs/tile_banks_and_outline.rst` |

Other throughput figures of the top bench (commit 9a67d63): strips 815, a mesh on about two tiles a
primitive 951, a mesh with a quarter culled 799, and fresh tiles 419 primitives per 1,000 cycles. The
strip is bounded by its one index word per vertex, and the fresh-tile frames by the output bandwidth
of primitives that share no vertex.

## Status

Nothing is signed off yet: no full `signoff run` has been made at either level. Closed so far are the
specification, the reference model, the RTL of both levels at full size, both testbenches, sign-off
of the sources (lock, design, bench, coverage and mutants) at the slice, the slice's layout through
routing, GDS and per-corner views, where every layout and timing group that was run passes, the top's
placement within the target, and the project's own scan, reset, chain, VT and floorplan checks.

Open, each with its figure in `signoff/pending`:

- The top's mutants reach 25 of 30 against 26. No bench run reaches the five survivors.
- The top's clock tree did not converge, so the top is not routed and has no GDS. The vertex and
  index ports of each slice are timed from the mean arrival of the top's registers on that slice's
  clock, which has none. A trial that times them from the core clock's mean arrival met hold at SS
  and left -7.5 ps of hold at FF and -51.6 ps of setup in the binner (run top_clock_tree_2). That
  change is now in the functional constraints; the capture constraints still have the same fault.
- Static IR drop misses both shares in the first estimate.
- The slice starts at 48.1% utilization, since its six SRAMs bound the outline.
- Skew inside the slice is 95 ps with the SRAMs' early branch counted.
- DRC, LVS, power, flat timing across the hierarchy and the shift-clock budgets have not been run.

The RTL is not frozen yet.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` (what `bash .ci/run` calls) | the test command: sign-off of the sources at both levels, synthesis, the slice's layout through detailed placement, its equivalence with the RTL, early sign-off of both levels and the floorplan and scan target check |
| `make synth` | synthesis of both levels |
| `make pa_slice-final pa_slice-gds pa_slice-views` | the slice's routed database, GDS and views |
| `make alioth_pa-detail_place` | the top through detailed placement, on the slice's views |
| `make LEVEL-scan`, `LEVEL-reset`, `LEVEL-clocks`, `LEVEL-chains`, `LEVEL-vt` | the project's own checks |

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
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, picture and check scripts |
| `tools/` | make include, synthesis script, equivalence job |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending items, design descriptions |
| `runs/` | run table and run records |
