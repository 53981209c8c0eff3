# Alioth-PA

Alioth-PA is the primitive assembler of a tiled mobile GPU. Each of the four shader clusters writes
shaded vertices and index words into its own slice, which forms points, lines and triangles, culls
those that face away, have no area or lie outside the view volume, and finds the range of tiles that
each survivor can touch. The top merges the slices' primitives in batch order, bins them into
per-tile lists and writes the lists, the primitive records and the vertex positions to memory through
a 128-bit AXI4 write master. The block is built in ASAP7 with its core clock at 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C), as four copies of one hardened slice (`pa_slice`) under a top
(`alioth_pa`), and is signed off in three modes: `func`, `shift` and `capture`.

![The routed top: four slices in a row along the north, the band of port buffers above them, and the strip below them with a staging SRAM and a column of two tile-state banks at each end, and the spare groups on a grid over the strip](doc/images/alioth_pa_routed.png)

The picture is the routed top of 2.1 as `make` built it in the working tree on f242ca5 (the same layout, byte for byte, as the release run's), cells and
macros without wires and the spare groups in black, drawn by `flow/picture.py`; the slice's is
`doc/images/pa_slice_routed.png`. The static drop maps of the top in the functional and shift
workloads, each rail at the scale of the top's 2.1% share, are `doc/images/alioth_pa_ir_func.png`
and `doc/images/alioth_pa_ir_shift.png`, drawn by `flow/ir_picture.py` from the IR checks of the
release run of 2.1, its full run and its shift run; a slice is one node of that analysis, so its
footprint shows one figure.

## Status

**Release 2.1 (commit 6c986f3, tag `v2.1`) is signed off at both levels.** 2.1 is a full-layer
revision of the top that mends two faults of 2.0: a power-on reset alone made the core perform a
register access a second time, and the batch table word of a batch starting at primitive 0x100000
read 0 (section Release 2.1). In its release run, from a fresh clone with an empty `build/`, `make
signoff THREADS=8 SIGNOFF_OPTIONS=--release` rebuilt both levels to GDS, and the sign-off command gave
SIGNOFF PASS with the release bars on `pa_slice` (29 checks passed, record 18 of 18) and on the top
`alioth_pa` (30 checks passed, record 32 of 32, the slice's level check among them). Both shift
workloads pass power and static drop, and every project check passes on the final layouts: the
shift simulation through every chain with the staggered phases, the four-state reset, flat timing
with the slices in every mode and corner, clock insertion, skew and phase separation, chain balance,
SLVT share, the floorplan and scan targets, and the spares. `make handoff` and `make check-views`
followed in the same clone and pass. `signoff/pending` is empty.

Releases 2.0 (7b96c3e) and 1.1.1 (1b2a32a) stay signed off as they were built, and carry both faults,
as do the releases before them. The commits after 6c986f3 change documents and run records alone.

What was not checked, and the figures that are estimates, are listed under *Not checked* below.

## Releases

| Tag | Commit | Signed off | Contents |
| --- | --- | --- | --- |
| `v1.0` | 33b6cbd | yes, both levels | the design, its bench, constraints, layout flow and checks |
| `v1.0.1` | 8960c42 | yes, both levels | a backlog case and a turn check in the top's bench, and the proofs |
| `v1.1` | 8f9bfc3 | no: slew at the new scan enables, one ECO goal | FRAME_CYCLES by a functional ECO, views and their check in every mode |
| `v1.1.1` | 1b2a32a | yes, both levels (the slice and the ECO's top) | scan-enable buffers of the ECO's registers, slew repair after its route, and released wires freed only over new cells |
| `v2.0` | 7b96c3e | yes, both levels | full-layer revision: FRAME_CYCLES in the RTL, spare cells at both levels, a revision field that metal alone can change |
| `v2.1` | 6c986f3 | yes, both levels | full-layer revision of the top: a performed register access survives a power-on reset once, the batch table word's bit 20, revision 0x02, a slew stage in the flow |

A clone of the repository may not carry the tags, so each release is named by its commit as well.
Each tag names the commit of its release run; the commits after it hold the release's record and
documents.

## Release 2.1

Release 2.1 is a full-layer revision of the top, laid out again from the RTL; the slice is that of 2.0,
rebuilt by the same flow to the same layout. Its outlines, pins, port band, clocks, modes and spare
groups are those of 2.0. It mends two faults of 2.0's top and adds one stage to the flow.

- A power-on reset alone no longer performs a register access a second time. The core side of the
  register bridge (`rtl/top/pa_register_bridge.sv`) is reset by the register domain's reset alone,
  so an access that the core has performed before a core or power-on reset keeps its acknowledge and
  completes once (*Alioth-PA interface*, section Register accesses across resets).
- The batch table word carries the first primitive number in bits 20:0, so a batch that starts at
  primitive 0x100000 reads 0x00100000 and not 0 (section Output streams). The merge, the batch skid
  and the table's line packing carry 21 bits.
- The ID register reads 0x41504102: the revision field is 0x02.
- The flow's stage `flow/slew.tcl` (after the eco, before the fill) sizes up a driver whose routed net
  still ends over the slew limit. Nets from a port band to the logic below cross a slice, where no
  buffer can stand; on this top one such driver, an `AND3x1` of slice 1's vertex handshake, was sized
  to `AND3x2`.

The top bench tests both faults: `core_reset` starts with each reset input alone one to fifteen
cycles after a performed CULL or FLUSH write, and the run `numbering` (`make bench-long`, in CI but
not among the sign-off's runs) numbers 2^20 primitives in one frame and checks every batch table word,
the counts and a checksum of the whole image against the model. Both fail on the RTL of 2.0.

A metal-only change from the spares of 2.0 was not chosen: the wider batch word adds registers in
three units, and a new layout run signs off the whole top again with the flow that built 2.0.

Release 2.0, the full-layer revision before it, brought the FRAME_CYCLES change of 1.1.1 into the
RTL, the revision field and the spare cells. Spare cells stand at both levels for a later metal-only
change (*Alioth-PA plan*, section Spare cells; run record *Spare cells, first design*). The flow
inserts them after global placement, so the synthesized cell counts stay those of the function.

| Spares | `pa_slice` | `alioth_pa` |
| --- | --- | --- |
| groups, cells a group | 7, 20 and a tie cell | 29, 27 and a tie cell |
| mix of a group | 2 `SDFHx1`, 3 `INVx1`, 3 `AO32x1`, 2 `OA332x1`, 2 `AO21x1`, one each of `FAx1`, `NOR2x1`, `NAND2x1`, `AND2x2`, `OR2x2`, `OA22x2`, `XOR2x2`, `OAI21x1` | 3 `SDFHx1`, 4 `OA332x1`, 4 `INVx1`, 3 `AO32x1`, 2 `AO21x1`, one each of `OA22x2`, `OR2x2`, `OA211x2`, `NAND2x1`, `NOR2x1`, `AND2x2`, `AND3x1`, `OAI21x1`, `OA331x1`, `OR3x1`, `OR4x1` |
| spares in all, spare flops | 140 and 7 ties, 14 | 783 and 29 ties, 87 |
| grid pitch; farthest logic cell from a group (limit) | 20 um; 15.3 um (20 um) | 36 um; 25.4 um (30 um) |
| placed cells with and without the spares | 10,933 and 10,786 | 53,416 and 52,604 |
| spares' share of placed cells, of cell area | 1.34%, 1.08% | 1.52%, 1.24% |
| near the register file | | groups 0 and 1, 7.2 and 25.6 um from its cells (group centres): 6 flops and 48 gates |
| utilization at the floorplan, without and with the spares | 51.58%, 52.31% (band 50 to 54%) | |

The top's mix follows the 363 gates of the 1.1.1 ECO, by cell, and the slice's the logic of its
netlist. Every spare input is tied low by its group's tie cell and every output is open; repair,
resizing, buffering and fill leave them alone. Spare flops are sinks of the core clock tree from the
start and stand in the level's chains (phase 0 at the top) with their data input tied. `make
LEVEL-spares` checks them on the final DEF and writes the spare report (`build/LEVEL/reports/spares.txt`,
handed off as `LEVEL.spares.txt`); `make spare-cases` shows the check failing on a layout with each
fault.

The FRAME_CYCLES ECO of 1.1.1 is not part of the build. Its cone planner (`flow/eco_cones.py`) and
stage (`flow/functional_eco.tcl`, settings in `flow/functional_eco.mk`) stay in `flow/` as the
project's ECO tools, outside the build and CI, and run on no database at present. Release 1.1.1 is rebuilt
from its own commit: `git checkout 1b2a32a` and `make signoff THREADS=8 SIGNOFF_OPTIONS=--release`
there rebuild the released top of 1.0.1, apply the ECO and sign both off.

## Targets and results

Figures come from the release run of 2.1 on commit 6c986f3 (*Release 2.1* among the run records), whose
final layouts are the same, byte for byte, as those of the recording runs in the working tree on
f242ca5, unless another run is named. Run records are in `runs/`, `runs/runs.rst` is the run table, and
`runs/signoff.csv` holds the recorded sign-off figures. The margins table below gives release 2.0's
figure where 2.1 moved from it.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks passed, record 18 of 18 | sign-off |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks passed, record 32 of 32, the slice's level check among them | sign-off |
| primitives per 1,000 cycles, workload | at least 1000 | 1002 | top bench `+test=workload` under sign-off |
| index to primitive latency | at most 10 cycles | 9 | slice bench under sign-off |
| a performed register write across each reset alone, one to fifteen cycles after it | takes effect once | passes (`por_n`, `rst_n` and `reg_rst_n`, after CULL and FLUSH writes) | top bench `+test=core_reset` under sign-off |
| batch table words of a frame of 2^20 primitives | as the model | every word, the counts and the image's checksum as the model's, word 256 0x00100000 | top bench `+test=numbering`, `make bench-long` |
| slice setup at SS; hold at SS, TT, FF, every mode | at least 0 | +16.5 ps (+46.5 ps in shift and capture); +5.2, +8.7, +7.1 ps | sign-off slack |
| top setup in func at SS; hold at SS, TT, FF | at least 0 | +29.0 ps; +24.9, +14.4, +6.0 ps | sign-off slack |
| top setup in shift and capture at SS; hold | at least 0 | +1,368.8 ps; +24.9, +14.4, +6.0 ps | sign-off slack |
| slew, capacitance and fanout | within the limits | passes at both levels | sign-off electrical |
| flat timing of the top with the slices' netlists, every mode and corner | at least 0 | setup +15.3 ps in func at SS, +1,373.8 ps in shift; hold +24.9, +14.6, +6.2 ps at SS, TT, FF in every mode | `make alioth_pa-flat` |
| routing markers, DRC, LVS | 0, 0, passes | 0, 0 and passes at both levels | sign-off routing, drc, lvs |
| equivalence with the RTL, spares in the netlist | passes | passes at both levels (sign-off equiv and rtl, and `make equivalence-pa_slice` on the placed slice) | sign-off equiv, rtl |
| core clock insertion from the block pin | at most 600 ps | 532 ps at SS, 314 ps at FF | `make alioth_pa-clocks` |
| core clock insertion inside a slice | at most 350 ps | 168 to 226 ps at SS, 85 to 124 ps at FF | `make pa_slice-clocks` |
| clock skew within a level, at SS and FF | at most 80 ps | top 74 and 47 ps (the same over flops and latches alone); slice 59 and 39 ps | `make alioth_pa-clocks`, `make pa_slice-clocks` |
| clock skew across the block, at SS and FF | at most 100 ps | 87 and 69 ps | `make alioth_pa-clocks` |
| shift clock insertion from `test_clk`, at SS and FF | at most 710 ps | 655 and 380 ps | the same |
| separation of shift phases, at SS and FF | at least 2 ns | 2.414 and 2.426 ns | the same |
| SLVT share | at most 28% | slice 8.0%, top 7.8% | `make pa_slice-vt`, `make alioth_pa-vt` |
| scan chain balance | within 10% of the mean | slice 672 to 673 flops, 0.1%; top 2,832 to 2,835 flops, 0.1% | `make pa_slice-chains`, `make alioth_pa-chains` |
| scan shift simulation of the final netlists | every chain flushed | passes: slice chains 672 to 673 flops, block chains 5,522 to 5,524 flops through the top, the slices and 20 lockup latches, spare flops among them | `make pa_slice-scan`, `make alioth_pa-scan` |
| four-state reset, no unknown control output | passes | passes at both levels, RTL and synthesized netlist | `make pa_slice-reset`, `make alioth_pa-reset` |
| scan enable tree | at most 24 loads a net | 24 at most at both levels, on the final DEFs | `make pa_slice-targets`, `make alioth_pa-targets` |
| spares: inputs tied, outputs open, flops on the core tree and the chains, groups whole, logic within reach | passes | passes at both levels: farthest logic cell 15.3 um (slice, limit 20) and 25.4 um (top, limit 30) | `make pa_slice-spares`, `make alioth_pa-spares` |
| spare check on a layout with each fault | fails each | 25 of 25 cases as expected | `make spare-cases` |
| slice utilization at the floorplan | 52% (the project's check allows 2 points either way) | 51.58% without the spares, 52.31% with them | `make pa_slice-targets` |
| channels between slices | at most 12 um | 10.37 um | `make alioth_pa-targets` |
| die area (outline goals) | slice at most 12,300 um2, top at most 93,000 um2 | 12,002 um2 (84.672 x 141.75 um) and 91,558 um2 (380.16 x 240.84 um) | sign-off goals |
| static IR drop, functional workload, VDD and VSS | slice 0.3%, top 2.1% | slice 0.18%, 0.19%; top 1.29%, 1.41% | sign-off ir |
| static IR drop, shift workload, VDD and VSS | slice 0.3%, top 2.1% | slice 0.10%, 0.10%; top 0.74%, 0.80% | `signoff/pa_slice_shift.toml`, `signoff/alioth_pa_shift.toml`, power and ir |
| power, functional and shift workload | | slice 37.63 and 21.68 mW; top 190.7 and 105.4 mW, each slice counted at its own figure of the workload | sign-off power |
| line and branch coverage | at least 90% | slice 100 and 100%, top 99.9 and 99.5% | sign-off coverage |
| mutants caught, all and control | 85% and 70% | slice 100 and 100%, top 93.3 and 85.0% | sign-off mutants |
| FRAME_CYCLES never wraps | proved | proved by induction, its control refuted | `make proofs` |
| placed cells | about 110,000 | 97,148 in all with the spares (53,416 at the top and 10,933 in each slice), 95,748 without them (52,604 and 10,786) | sign-off placement, `make LEVEL-spares` |
| CI time | about 20 minutes | 448 s on 6c986f3 beside the release run, `make bench-long` among its steps | `.ci/run` in a fresh clone with an empty HOME |

Margins against release 2.0, on the same floorplan and flow:

| Figure | 2.1 | 2.0 | Why it moved |
| --- | --- | --- | --- |
| top setup in func at SS | +29.0 ps | +15.0 ps | the rebuilt top places the binner's setup stage otherwise; the worst path in the flow's timing is now `window_tile` into a tile-state bank |
| top hold at FF | +6.0 ps | +7.0 ps | a spare flop's scan path into the binner's setup stage, above the eco's hold margin of 5 ps and so left as it is |
| flat setup in func at SS | +15.3 ps | +4.4 ps | the same change of the binner's placement, timed flat |
| top skew within the level at SS | 74 ps | 61 ps | the macro groups' taps, chosen from twenty tries on the new placement |
| skew across the block at SS | 87 ps | 75 ps | the same |
| cell area at the top | 8,524.4 um2 | 8,455.6 um2 | 354 more placed cells; the RTL adds six registers for the batch word's bit 20, and the rest comes from the repairs of the new placement |

The slice is the same layout as 2.0's, so its figures are unchanged.

Other throughput figures of the top bench: strips 814, a mesh on about two tiles a primitive 953, a
mesh with a quarter culled 800, and fresh tiles 421 primitives per 1,000 cycles. The strip is bounded
by its one index word per vertex. The fresh-tile frames (case `fresh`) hold two lines to each
triangle, every primitive with vertices of its own and on two tiles that no earlier primitive of the
frame touched, about 2.33 vertices a primitive. Their bound is the block's vertex intake rather than
the output bandwidth: the position intake takes one record a cycle from the four slices together, and
421 primitives at 2.33 vertices are about 980 vertices per 1,000 cycles. By the same bound, triangles
of three vertices of their own on new tiles cannot pass about 333; the bench runs no such case.

The slice's utilization is the best of three floorplans (*Slice floorplan, third run*): its six SRAMs
fix the outline's height, and the channel between the macro columns cannot narrow below the width
that tapped rows and the macros' pin access need.

## Not checked

- The SRAMs are the kit's `fakeram` models with a typical view alone. Their timing is derated by 10%
  at every corner and their power is the requirements' fixed figure, so every path through a macro and
  every power and drop figure is an estimate. The GDS holds them as black boxes, so DRC and LVS do not
  see inside them.
- Dynamic IR drop and electromigration were not analysed; the kit gives no current limits.
- No change was built from the spares; 2.1 was laid out again. Whether a given change routes in the
  metal layers alone, and its timing, are left to a metal-only ECO. The spare report lists the spares of the final layouts, and
  the check holds each group to the mix and the logic area to the reach, but not the room for wires
  around a group.
- The spare check and the insertion take the band above the slices, the channels between the slices
  and the top's channels beside its macros (points whose distances to the two nearest macros or slices
  add up to 20 um at most) as outside the logic area; their 3,037 cells at the top (port buffers, the
  handshake registers, clock and reset buffers) are up to 180 um from a group.
- FRAME_CYCLES saturates only after 2^32 busy cycles, which no simulation reaches: saturation and the
  carry into the count's top byte rest on the proof of `make proofs`. The mutant draw did not fall in
  the FRAME_CYCLES logic, and four faults of the count, each seen to fail the bench when the change was
  an ECO, stand in for it. A read in the first access after `reg_rst_n` ends is checked within a window,
  not exactly.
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
- `runs/signoff.csv` keeps the rows of the ECO's configuration of 1.1.1 (`alioth_pa_eco`), which no
  configuration of this release reads.
- The steps of `core_reset` with `reg_rst_n` alone would see a flush that ran twice only through the
  slave's check of bytes written twice and the tile table's byte count, and no design fault has been
  seen to make them fail. The run `numbering` is not among the runs that the sign-off repeats on the
  netlists and for mutants, so it runs on the RTL alone.
- The reset latencies at the ports (*Alioth-PA interface*, section Resets) are stated as the design
  behaves; the bench's reset monitors require the stream ports and the AXI valids low within 8 `clk`
  cycles of a reset's fall, and do not check each edge.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` (what `bash .ci/run` calls) | the test command, in two makes side by side (eleven and four threads): sign-off of the sources at both levels (lock, design, bench, coverage, mutants), synthesis, the slice's layout through detailed placement, its equivalence with the RTL, early sign-off of both levels, the floorplan and scan target check, the spare check's cases, the proofs and the top bench's run `numbering` |
| `make signoff` | both levels rebuilt to GDS, the sign-off command in full on both and on their shift workloads for power and drop, then the project's own checks on both final layouts; every step runs and a line each reports it. `SIGNOFF_OPTIONS=--release` applies the release bars, `--record` renews `runs/signoff.csv` |
| `make handoff`, `make check-views` | the hand-off views and spare report of both levels, and their read-back in fresh timing sessions, the top's views held against flat timing in every mode |
| `make synth` | synthesis of both levels |
| `make pa_slice-final pa_slice-gds pa_slice-views` | the slice's routed database, GDS and views |
| `make alioth_pa-final alioth_pa-gds` | the top's routed database and GDS, on the slice's views |
| `make LEVEL-scan`, `LEVEL-reset`, `LEVEL-clocks`, `LEVEL-chains`, `LEVEL-vt`, `LEVEL-targets`, `LEVEL-spares`, `alioth_pa-flat` | the project's own checks; `LEVEL-spares` writes the spare report |
| `make spare-cases` | the spare check on its hand-written cases, each fault seen to fail |
| `make LEVEL-routed_picture` | the layout picture of a routed level |
| `make proofs` | the proofs behind the reading of the bench's surviving mutants (`tests/proofs`) |
| `make bench-long` | the top bench's run `numbering`, a frame of 2^20 primitives, built by the simulator outside the sign-off |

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
| `tb/`, `tests/` | testbenches, generated cases, the spare check's cases, scan shift and reset checks, proofs |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, spares, scan, clock tree, routing, repair, hand-off, picture and check scripts, and the functional ECO's planner and stage |
| `tools/` | make include, synthesis script, equivalence job, the tool versions and steps |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending items, design descriptions |
| `runs/` | run table, run records and recorded sign-off figures |
