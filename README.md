# Alioth-PA

Alioth-PA is the primitive assembler of a tiled mobile GPU. Each of the four shader clusters writes
shaded vertices and index words into its own slice, which forms points, lines and triangles, culls
those that face away, have no area or lie outside the view volume, and finds the range of tiles that
each survivor can touch. The top merges the slices' primitives in batch order, bins them into
per-tile lists and writes the lists, the primitive records and the vertex positions to memory through
a 128-bit AXI4 write master. The block is built in ASAP7 with its core clock at 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C), as four copies of one hardened slice (`pa_slice`) under a top
(`alioth_pa`), and is signed off in three modes: `func`, `shift` and `capture`.

![The routed top: four slices in a row along the north, the band of port buffers above them, and the strip below them with a staging SRAM and a column of two tile-state banks at each end](doc/images/alioth_pa_routed.png)

The picture is the routed top of the release run, cells and macros without wires; the slice's is
`doc/images/pa_slice_routed.png`. The static drop maps of the top in the functional and shift
workloads, each rail at the scale of the top's 2.1% share, are `doc/images/alioth_pa_ir_func.png`
and `doc/images/alioth_pa_ir_shift.png`; a slice is one node of that analysis, so its footprint
shows one figure.

## Status

**Signed off at both levels.** In the release run, the sign-off command with the release bars gives
SIGNOFF PASS on `pa_slice` (29 checks passed) and on `alioth_pa` (30 checks passed), both shift
workloads pass power and static drop at both levels, and the project's own checks pass on the final
layouts: the shift simulation of the routed netlists through every chain with the staggered phases, the four-state reset of the RTL and netlists, flat timing of the top with the slices in every mode and corner, clock insertion, skew and phase separation, chain balance, SLVT share, and the floorplan and scan target checks. `signoff/pending` is empty. What was not checked, and the figures that are estimates,
are listed under *Not checked* below.

## Release 1.0.1

The release is tagged `v1.0.1`, on the commit that carries this note. The commits after 442d6a4 add
the proofs (`tests/proofs`, `make proofs`) and documents, and change nothing that `make signoff`
builds or checks. It differs from `v1.0` in the top's bench alone: a backlog case that fills the
slices' primitive queues behind the merge, and a check of the position intake's turns, which catch
two mutants that survived in `v1.0` (*Top bench mutants, the seven survivors of the release run*).
The RTL, constraints and layout flow are those of `v1.0`. Its figures come from the release run,
*Release, third run* among the run records, on commit 442d6a4: a fresh clone with an empty `build/`,
where `make signoff THREADS=8 SIGNOFF_OPTIONS=--release` rebuilt both levels from the RTL to GDS and
ran the sign-off command in full with the release bars on each level, then the shift workload's power
and drop, then the project's own checks on the final layouts. `make handoff` and `make check-views`
followed in the same clone. The layouts it built are the same, byte for byte, as those of
*Release, second run* (`final.def` of both levels compared), so the pictures, drawn from that run's
layouts by `flow/picture.py` and `flow/ir_picture.py`, show them.

What the release holds: the RTL, the bench and reference model, the constraints of both levels in the
three modes, the layout flow and its checks, and the scripts that build the hand-off views (GDS of
both levels with the slices merged into the top, LEF abstracts, Liberty for SS, TT and FF, routed
netlists, SPEF for each corner and the constraints of each mode, under `build/handoff/LEVEL/` with a
manifest of SHA-256 sums). None of the built files is committed: `make handoff` makes them from a
clean checkout with the installed tools. *Alioth-PA integration notes* give
the pins, clocks, test protocol, resets, supplies and the views.

How to rebuild it: `make signoff` (2 hours 52 minutes on 8 threads in the release run, most of it the
sign-off command at the top), then `make handoff` and `make check-views` (5 minutes together).

Open items: five mutants survive at the top's bench, though the sign-off bars on mutants are met;
three are proved on models to change nothing that the interface defines, and for two no test at the
ports was found. They, the estimates and the checks that were not made are listed under *Not
checked*.

## Targets and results

Figures come from the release run on commit 442d6a4 unless another run is named; the commits after
it that carry this table change only documents, run records and the proofs. Run records are in `runs/`, `runs/runs.rst` is the run table, and `runs/signoff.csv` holds the recorded sign-off
figures.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks passed | release run |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks passed | release run |
| primitives per 1,000 cycles, workload | at least 1000 | 1002 | top bench `+test=workload` under sign-off |
| index to primitive latency | at most 10 cycles | 9 | slice bench under sign-off |
| slice setup at SS; hold at SS, TT, FF, every mode | at least 0 | +31.9 ps; +27.6, +17.7, +7.5 ps | sign-off slack |
| top setup in func at SS; hold at SS, TT, FF | at least 0 | +18.2 ps; +28.0, +18.0, +7.2 ps | sign-off slack |
| top setup in shift and capture at SS; hold | at least 0 | +1,340 ps; +28.0, +18.0, +7.2 ps | sign-off slack |
| flat timing of the top with the slices' netlists, every mode and corner | at least 0 | setup +6.2 ps in func at SS, +1,344 ps in shift and capture; hold +24.6, +17.5, +6.5 ps at SS, TT, FF in func, +28.3, +17.5, +6.0 ps in shift and capture | `make alioth_pa-flat` |
| routing markers, DRC, LVS | 0, 0, passes | 0, 0 and passes at both levels | sign-off routing, drc, lvs |
| ports with a buffer | every switching port | all, at both levels | sign-off electrical |
| core clock insertion from the block pin | at most 600 ps | 507 ps at SS, 311 ps at FF | `make alioth_pa-clocks` |
| core clock insertion inside a slice | at most 350 ps | 166 to 230 ps at SS, 85 to 127 ps at FF | `make pa_slice-clocks` |
| clock skew within a level, at SS and FF | at most 80 ps | top 75 and 55 ps (58 and 52 over flops and latches alone); slice 64 and 42 ps | `make LEVEL-clocks` |
| clock skew across the block, at SS and FF | at most 100 ps | 84 and 71 ps | `make alioth_pa-clocks` |
| shift clock insertion from `test_clk`, at SS and FF | at most 710 ps | 643 and 380 ps | the same |
| separation of shift phases, at SS and FF | at least 2 ns | 2.394 and 2.425 ns | the same |
| SLVT share | at most 28% | slice 9.5%, top 6.9% | `make LEVEL-vt` on the final DEFs |
| scan chain balance | within 10% of the mean | slice 668 to 669 flops, 0.1%; top 2,799 to 2,803 flops, 0.1% | `make LEVEL-chains` |
| scan shift simulation of the final netlists | every chain flushed | passes: slice chains 668 to 669 flops, block chains 5,473 to 5,479 flops through the top, the slices and 20 lockup latches | `make LEVEL-scan SCAN_STAGE=final` |
| four-state reset, no unknown control output | passes | passes at both levels, RTL and synthesized netlist | `make LEVEL-reset` |
| scan enable tree | at most 24 loads a net | 24 at most at both levels, on the final DEFs | `make LEVEL-targets` |
| slice utilization at the floorplan | 52% (the project's check allows 2 points either way) | 51.6% (the gaps between macro rows counted as free area; 52.4% without them) | `make pa_slice-targets`; *Slice floorplan, third run* |
| channels between slices | at most 12 um | 10.37 um | `make alioth_pa-targets` |
| die area (outline goals) | slice at most 12,300 um2, top at most 93,000 um2 | 12,002 um2 (84.672 x 141.75 um) and 91,558 um2 (380.16 x 240.84 um) | sign-off goals |
| static IR drop, functional workload | slice 0.3%, top 2.1% | slice 0.23% VDD, 0.19% VSS; top 1.28% VDD, 1.40% VSS | sign-off ir |
| static IR drop, shift workload | slice 0.3%, top 2.1% | slice 0.10% VDD, 0.10% VSS; top 0.73% VDD, 0.80% VSS | `signoff/LEVEL_shift.toml`, power and ir |
| power, functional and shift workload | | slice 37.56 and 21.66 mW; top 190.1 and 105.2 mW, each slice counted at its own figure of the workload | sign-off power |
| line and branch coverage | at least 90% | slice 100 and 100%, top 99.9 and 99.5% | sign-off coverage |
| mutants caught, all and control | 85% and 70% | slice 100 and 100%, top 93.3 and 85.0% | sign-off mutants |
| placed cells | about 110,000 | 51,472 at the top and 10,824 in each slice, 94,768 in all | sign-off placement |

Other throughput figures of the top bench: strips 815, a mesh on about two tiles a primitive 951, a
mesh with a quarter culled 799, and fresh tiles 419 primitives per 1,000 cycles. The strip is bounded
by its one index word per vertex, and the fresh-tile frames by the output bandwidth of primitives that
share no vertex.

The slice's utilization of 51.6% is the best of three floorplans (*Slice floorplan, third run*): its
six SRAMs fix the outline's height, and the channel between the macro columns cannot narrow below the
width that tapped rows and the macros' pin access need.

## Not checked

- The SRAMs are the kit's `fakeram` models with a typical view alone. Their timing is derated by 10%
  at every corner and their power is the requirements' fixed figure, so every path through a macro and
  every power and drop figure is an estimate. The GDS holds them as black boxes, so DRC and LVS do not
  see inside them.
- Dynamic IR drop and electromigration were not analysed; the kit gives no current limits.
- The hand-off check compares the top's Liberty view with flat timing in the functional mode alone.
- Five mutants survive at the top's bench in the release run (two of 30 drawn over all the logic and
  three of 20 drawn over the control logic; the bars are 85% and 70%). *Top bench mutants, the seven
  survivors of the release run* reads each of them. Three are proved on small models by `make
  proofs` (the stream's model takes two guarantees of the rest of the block as read from the RTL),
  two rest on reading the RTL alone, and the sign-off's own proof did not decide them. With each of
  them every bench run writes the same AXI bursts (cycle, address and length) as the design does:
  - `rtl/top/pa_stream_primitive.sv:72`, the condition `offset + 4'(k) == 4'(i)` stuck at 1 (byte 14
    of the held primitive line loaded by every record), and the value after it stuck at 0 (byte 13
    not loaded by the record at offset 13): the bytes they change are never read into a strobed
    byte, since primitives are numbered in order, which `make proofs` proves on a model of the
    stream;
  - `rtl/slice/pa_slice.sv:230`, `!read_batch_end` stuck at 1 (slice 2's `status_idle`): in that
    cycle the slot allocator is never idle, which `make proofs` proves on a model of the two units;
  - `rtl/top/pa_binner_setup.sv:219`, the entry FIFO's reset stuck at 1 (`vector_valid`): the flag
    clears by the second cycle of any reset, and every reset lasts at least four;
  - `rtl/top/pa_tile_write_buffer.sv:181`, the port pick's condition stuck at 0 (entry 9 written back
    by port 0 only in the second pass): the order of write-backs is not visible at the ports.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` (what `bash .ci/run` calls) | the test command: sign-off of the sources at both levels (lock, design, bench, coverage, mutants), synthesis, the slice's layout through detailed placement, its equivalence with the RTL, early sign-off of both levels, the floorplan and scan target check and the proofs |
| `make signoff` | both levels rebuilt to GDS, the sign-off command in full on each level and on the shift workload for power and drop, then the project's own checks on the final layouts and the flat timing; every step runs and a line each reports it. `SIGNOFF_OPTIONS=--release` applies the release bars, `--record` renews `runs/signoff.csv` |
| `make handoff`, `make check-views` | the hand-off views of both levels, and their read-back in fresh timing sessions |
| `make synth` | synthesis of both levels |
| `make pa_slice-final pa_slice-gds pa_slice-views` | the slice's routed database, GDS and views |
| `make alioth_pa-final alioth_pa-gds` | the top's routed database and GDS, on the slice's views |
| `make LEVEL-scan`, `LEVEL-reset`, `LEVEL-clocks`, `LEVEL-chains`, `LEVEL-vt`, `LEVEL-targets`, `alioth_pa-flat` | the project's own checks |
| `make LEVEL-routed_picture` | the layout picture of a routed level |
| `make proofs` | the proofs behind the reading of the bench's surviving mutants (`tests/proofs`) |

The design is judged by the machine's `signoff` command, which the project needs beside the design
tools; only its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence
tools, their versions and the step that each runs are listed in `tools/README.rst`. Build results go to
`build/`, which is never committed.

| Folder | Contents |
| --- | --- |
| `doc/` | plan (the specification with its floorplan and clocking), interface, design review, integration notes, pictures |
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/`, `top/` |
| `models/` | behavioural models of the three SRAM macros |
| `model/` | bit-accurate reference model and the case generator |
| `tb/`, `tests/` | testbenches, generated cases, scan shift and reset checks, proofs |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, repair, hand-off, picture and check scripts |
| `tools/` | make include, synthesis script, equivalence job, the tool versions and steps |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending items, design descriptions |
| `runs/` | run table, run records and recorded sign-off figures |
