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

The picture is the ECO's routed top of the release run of 1.1.1, cells and macros without wires, drawn by
`flow/picture.py`, and the drop maps are drawn by `flow/ir_picture.py` from that run's IR checks; the slice's is
`doc/images/pa_slice_routed.png`. The static drop maps of the top in the functional and shift
workloads, each rail at the scale of the top's 2.1% share, are `doc/images/alioth_pa_ir_func.png`
and `doc/images/alioth_pa_ir_shift.png`; a slice is one node of that analysis, so its footprint
shows one figure.

## Status

**Release 1.1.1 (commit 1b2a32a) is signed off at both levels.** Its top is the released top of
1.0.1 with the FRAME_CYCLES register (0x40) brought in by a functional ECO on the routed database.
In its release run, from a fresh clone with an empty `build/`, the sign-off command gives SIGNOFF PASS
with the release bars on `pa_slice` (29 checks passed) and on the ECO's configuration
(`signoff/alioth_pa_eco.toml`: 31 checks passed, its frozen table, its six goals and its 32 recorded
figures among them, with equivalence against the patched RTL, timing in every mode and corner,
electrical, DRC and LVS). Both shift workloads pass power and static drop, and the project's own
checks pass on the ECO database: the shift simulation of the routed netlists through every chain with
the staggered phases, the four-state reset of the RTL and netlist, flat timing with the slices in
every mode and corner, clock insertion, skew and phase separation, chain balance, SLVT share, and the
floorplan and scan target checks. The views build and read back. `signoff/pending` is empty.

Release 1.1 (8f9bfc3) stays not signed off: there the new registers' scan-enable pins exceeded the
slew limit and the ECO rerouted 1,386 nets against its goal of at most 1,200. Release 1.1.1 gives
the new registers scan-enable buffers of their own, repairs slew and load after the route (c5889a0),
and, while the touched nets are routed, frees only the released wires whose M1, V1 or M2 shapes
overlap a new cell (1b2a32a), which brings the rerouted nets to 1,182. The commits after 1b2a32a
change documents and run records alone.

What was not checked, and the figures that are estimates, are listed under *Not checked* below.

## Releases

| Tag | Commit | Signed off | Contents |
| --- | --- | --- | --- |
| `v1.0` | 33b6cbd | yes, both levels | the design, its bench, constraints, layout flow and checks |
| `v1.0.1` | 8960c42 | yes, both levels | a backlog case and a turn check in the top's bench, and the proofs |
| `v1.1` | 8f9bfc3 | no: slew at the new scan enables, one ECO goal | FRAME_CYCLES by a functional ECO, views and their check in every mode |
| `v1.1.1` | 1b2a32a | yes, both levels (the slice and the ECO's top) | scan-enable buffers of the ECO's registers, slew repair after its route, and released wires freed only over new cells |

A clone of the repository may not carry the tags, so each release is named by its commit as well.
Each tag names the commit of its release run; the commits after it hold the release's record and
documents.

## Release 1.1.1

Release 1.1.1 changes the ECO stage of 1.1 alone (`flow/functional_eco.tcl`); the frozen RTL, the
patch in `eco/`, the slice and the released top are as in 1.1. The new registers' scan enables are
driven by buffers placed beside them, so the released scan-enable nets keep their loads, and slew and
load are repaired after the route on the touched nets. While the touched nets are routed, a released
wire gives way only where its M1, V1 or M2 shapes overlap a new cell: 311 wires are freed (1,075 at c5889a0, which freed every wire whose first or
last corner fell in a 1 um tile that a new cell touched), the router moves 200 of them, and
the ECO reroutes 1,182 nets against its goal of at most 1,200 (*Functional ECO, FRAME_CYCLES*,
section Wires that give way). It adds 411 cells and removes 181, and moves or resizes none.

The figures of this note come from the release run, *Release 1.1.1* among the run records, on
commit 1b2a32a: a fresh clone with an empty `build/`, where `make signoff THREADS=8
SIGNOFF_OPTIONS=--release` rebuilt both levels from the RTL to GDS, signed off the slice and the
ECO's configuration, both with the release bars (the ECO's against the record that the run of 1.1
wrote), applied the ECO, signed off both shift workloads, and ran the project's own checks on the
slice's and the ECO's final layouts; `make handoff` and `make check-views` followed in the same
clone. The ECO database of that run is the same, byte for byte, as the one built in the working tree
on that commit. The run did not repeat the sign-off of the unchanged released top, which stays as
`make signoff-full-alioth_pa signoff-shift-alioth_pa` and the `alioth_pa-CHECK` targets, last run in
*Release, third run*. `make signoff` took 3 hours 17 minutes on 8 threads, and `make handoff` and
`make check-views` took 8 minutes together.

## Release 1.1

The RTL of 1.0.1 is frozen, and `make` still rebuilds the released databases from it. FRAME_CYCLES
counts the core clock cycles in which STATUS.BUSY is 1 in a frame (*Alioth-PA interface*, section
Frame cycles). The change is a patch of a copy of the RTL, bench and model (`eco/`), and a scripted
stage on the released top's routed database (`make functional-eco`): it brings in the 37 new
registers and the cones of the 32 changed ones from the patched netlist, places them with every
released cell locked, joins them to two leaves of the core clock tree and to chain 0 on phase 0,
repairs and reroutes the touched nets alone, and fills the gaps again. No port, slice, memory or
clock changes. The run record is *Functional ECO, FRAME_CYCLES*; it added 409 cells and removed
181, moved none, and left the flow's timing where it was.

Other changes since 1.0.1: the view check compares the top's Liberty views with flat timing in
shift and capture as well as func, and the hand-off holds a view of each test mode; the top's shift
workload takes each slice's shift power from the slice's own run (`flow/shift_power.py`); CI runs its
groups in three makes side by side.

The figures of this note come from the release run, *Release 1.1* among the run records, on commit
8f9bfc3: a fresh clone with an empty `build/`, where `make signoff THREADS=8 SIGNOFF_OPTIONS=--release
ECO_SIGNOFF_OPTIONS=--record` rebuilt both levels from the RTL to GDS, signed off the slice with the
release bars, applied the ECO, signed off the ECO's configuration and its shift workload, and ran the
project's own checks on the slice's and the ECO's final layouts; `make handoff` and `make check-views`
followed in the same clone. The ECO's configuration had no recorded figures, and a release run
compares with the record, so its full run there was its first, recording run (`--record`); the
record it wrote is `runs/signoff.csv`. The run did not repeat the sign-off of the unchanged released
top, which stays as `make signoff-full-alioth_pa signoff-shift-alioth_pa` and the `alioth_pa-CHECK`
targets, last run in *Release, third run*. `make signoff` took 2 hours 37 minutes on 8 threads, 98 minutes of it the ECO's sign-off, and `make handoff` and `make check-views` took 5 minutes together. The commits after 8f9bfc3 change documents,
run records, `tools/README.rst` and the packages that CI installs, and c5889a0 and 1b2a32a the ECO stage (*Release 1.1.1*).

## Targets and results

Figures come from the release run of 1.1.1 on commit 1b2a32a unless another run is named. The top's
figures are those of the ECO database, which the run built from the released top; the slice's are
unchanged from 1.0.1. Run records are in `runs/`, `runs/runs.rst` is the run table, and
`runs/signoff.csv` holds the recorded sign-off figures.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks passed | release run |
| sign-off, top after the ECO | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks passed, goals 6 of 6, record 32 of 32 | release run |
| ECO frozen table: ports, pins, pin order, outline, placement, clock tree | unchanged but the listed cells | passes: 411 cells added, 181 removed, none moved or resized | sign-off frozen and goals |
| ECO goals: cells added, moved, resized; nets rerouted | 600, 0, 0; 1,200 | 411, 0, 0; 1,182 | sign-off goals |
| primitives per 1,000 cycles, workload | at least 1000 | 1002 | top bench `+test=workload` under sign-off |
| index to primitive latency | at most 10 cycles | 9 | slice bench under sign-off |
| slice setup at SS; hold at SS, TT, FF, every mode | at least 0 | +31.9 ps; +27.6, +17.7, +7.5 ps | sign-off slack |
| top setup in func at SS; hold at SS, TT, FF | at least 0 | +18.2 ps; +21.9, +15.4, +7.2 ps | sign-off slack |
| top setup in shift and capture at SS; hold | at least 0 | +1,340 ps; +21.9, +15.4, +7.2 ps | sign-off slack |
| slew, capacitance and fanout | within the limits | passes at both levels | sign-off electrical |
| flat timing of the top with the slices' netlists, every mode and corner | at least 0 | setup +6.2 ps in func at SS, +1,344 ps in shift; hold +22.6, +16.1, +6.5 ps at SS, TT, FF in func, +5.5 ps at FF in shift and capture | `make eco-flat` |
| routing markers, DRC, LVS | 0, 0, passes | 0, 0 and passes at both levels | sign-off routing, drc, lvs |
| equivalence with the synthesized patched RTL | passes | passes | sign-off equiv |
| core clock insertion from the block pin | at most 600 ps | 507 ps at SS, 311 ps at FF | `make eco-clocks` |
| core clock insertion inside a slice | at most 350 ps | 166 to 230 ps at SS, 85 to 127 ps at FF | `make pa_slice-clocks` |
| clock skew within a level, at SS and FF | at most 80 ps | top 75 and 55 ps (58 and 52 over flops and latches alone); slice 64 and 42 ps | `make eco-clocks`, `make pa_slice-clocks` |
| clock skew across the block, at SS and FF | at most 100 ps | 84 and 71 ps | `make eco-clocks` |
| shift clock insertion from `test_clk`, at SS and FF | at most 710 ps | 643 and 380 ps | the same |
| separation of shift phases, at SS and FF | at least 2 ns | 2.394 and 2.425 ns | the same |
| SLVT share | at most 28% | slice 9.5%, top 6.8% | `make pa_slice-vt`, `make eco-vt` |
| scan chain balance | within 10% of the mean | slice 668 to 669 flops, 0.1%; top 2,799 to 2,838 flops, 1.0% | `make pa_slice-chains`, `make eco-chains` |
| scan shift simulation of the final netlists | every chain flushed | passes: slice chains 668 to 669 flops, block chains 5,475 to 5,510 flops through the top, the slices and 20 lockup latches | `make pa_slice-scan`, `make eco-scan` |
| four-state reset, no unknown control output | passes | passes at both levels, RTL and synthesized netlist, the top's patched | `make pa_slice-reset`, `make eco-reset` |
| scan enable tree | at most 24 loads a net | 24 at most at both levels, on the final DEFs | `make pa_slice-targets`, `make eco-targets` |
| slice utilization at the floorplan | 52% (the project's check allows 2 points either way) | 51.6% (the gaps between macro rows counted as free area; 52.4% without them) | `make pa_slice-targets`; *Slice floorplan, third run* |
| channels between slices | at most 12 um | 10.37 um | `make eco-targets` |
| die area (outline goals) | slice at most 12,300 um2, top at most 93,000 um2 | 12,002 um2 (84.672 x 141.75 um) and 91,558 um2 (380.16 x 240.84 um) | sign-off goals |
| static IR drop, functional workload | slice 0.3%, top 2.1% | slice 0.23% VDD, 0.19% VSS; top 1.40% at most (VSS) | sign-off ir |
| static IR drop, shift workload | slice 0.3%, top 2.1% | slice 0.10% VDD, 0.10% VSS; top 0.80% at most | `signoff/pa_slice_shift.toml`, `signoff/alioth_pa_eco_shift.toml`, power and ir |
| power, functional and shift workload | | slice 37.56 and 21.66 mW; top 190.1 and 105.2 mW, each slice counted at its own figure of the workload (the shift figure written from the slice's run) | sign-off power |
| line and branch coverage | at least 90% | slice 100 and 100%, top 99.9 and 99.5% (patched RTL) | sign-off coverage |
| mutants caught, all and control | 85% and 70% | slice 100 and 100%, top 93.3 and 85.0% (patched RTL) | sign-off mutants |
| FRAME_CYCLES never wraps | proved | proved by induction, its control refuted | `make proofs` |
| placed cells | about 110,000 | 51,702 at the top and 10,824 in each slice, 94,998 in all | sign-off placement |
| CI time | about 20 minutes | 944 s on 1b2a32a alone, 999 s beside the release run | `.ci/run` in a fresh clone with an empty HOME |

Other throughput figures of the top bench on the patched RTL: strips 814, a mesh on about two tiles a
primitive 953, a mesh with a quarter culled 800, and fresh tiles 421 primitives per 1,000 cycles. The strip is bounded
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
- The ECO's goal on rerouted nets (at most 1,200) is met with 18 nets to spare (1,182): sign-off
  counts the removed cones' nets, the new ones, the reconnected ones and the released wires that give
  way over the new cells, so a change to the cones or to the placement can bring it back over. The
  stage's changes brought it from 1,679 in its first run to 1,182 (*Functional ECO, FRAME_CYCLES*).
- The static drop of the ECO's top is given as its largest rail figure, which the record of the
  release run of 1.1.1 kept, and not each rail's.
- FRAME_CYCLES saturates only after 2^32 busy cycles, which no simulation reaches: saturation and the
  carry into the count's top byte rest on the proof of `make proofs`. The mutant draw of the patched
  RTL did not fall in the new logic, so four faults of the count, each seen to fail the bench, stand
  in for it. A read in the first access after `reg_rst_n` ends is checked within a window, not
  exactly.
- The shift and capture views relate every arc to `test_clk`, since a Liberty view cannot hold the
  shift-clock divider; the view check compares their arcs with flat timing, not each phase's budget
  (*Alioth-PA integration notes*, section Views).
- Five mutants survive at the top's bench, as in 1.0.1 (two of 30 drawn over all the logic and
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
- CI was timed at 999 s on 1b2a32a, beside the start of the release run of 1.1.1, and at 944 s on
  the same commit alone on the machine that replaced that one. The released top's source groups stay
  in CI; the ECO's coverage and mutants run in its full sign-off (`make signoff`).

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` (what `bash .ci/run` calls) | the test command, in three makes side by side: sign-off of the sources at both levels (lock, design, bench, coverage, mutants) and of the top's patched copy (lock, design, bench), synthesis, the slice's layout through detailed placement, its equivalence with the RTL, early sign-off of both levels, the floorplan and scan target check and the proofs |
| `make signoff` | both levels rebuilt to GDS and the top's ECO applied, the sign-off command in full on the slice and on the ECO and on their shift workloads for power and drop, then the project's own checks on the slice's and the ECO's final layouts; every step runs and a line each reports it. `SIGNOFF_OPTIONS=--release` applies the release bars, `--record` renews `runs/signoff.csv`, and `ECO_SIGNOFF_OPTIONS` sets the ECO's apart |
| `make functional-eco`, `eco-gds`, `eco-views` | the top's ECO on its released routed database (`eco/`, `flow/eco_cones.py`, `flow/functional_eco.tcl`), its GDS and views |
| `make eco-scan`, `eco-reset`, `eco-clocks`, `eco-chains`, `eco-vt`, `eco-targets`, `eco-flat` | the project's own checks on the ECO database |
| `make signoff-full-alioth_pa`, `signoff-shift-alioth_pa` | the released top's sign-off, which `make signoff` leaves out |
| `make handoff`, `make check-views` | the hand-off views of the slice and of the ECO's top, and their read-back in fresh timing sessions, the top's views held against flat timing in every mode |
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
| `eco/` | the patches of the RTL, bench and model that the top's ECO applies to a copy |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending items, design descriptions |
| `runs/` | run table, run records and recorded sign-off figures |
