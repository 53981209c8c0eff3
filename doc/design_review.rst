=======================
Alioth-PA design review
=======================

The plan was checked before design work against the requirements alone, by
working concrete cases through it: ordinary operation, limits, errors and mode
changes, and every budget recomputed. Each row below is a fault shown by a
failing case, with the fix now in *Alioth-PA plan* and *Alioth-PA interface*
and the run that covers it. The revised plan was checked again in the same
way, which gave rows R2-1 to R2-6. Row R3-1 was found by the workload run of
the top bench.

Severity is high where a requirement could not be met as planned, and medium
where the design would fail without a change that the plan had not foreseen.
Bench runs are named by their plusargs. The top bench is ``alioth_pa_tb`` and
the slice bench ``pa_slice_tb``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - Small triangles touch 1.18 tiles on average, but about 0.8% touch three
       or four. Walked one primitive at a time at two tiles per cycle, each of
       those costs a second cycle, about 991 primitives per 1,000 cycles.
     - high
     - A tile-update queue feeds the two lanes across primitive boundaries,
       with a short primitive FIFO ahead of the walk. Same-cycle updates of
       one tile are chained through the forwarding.
     - ``+test=multitile``, ``+test=workload``
   * - DR2
     - After a wait of about 300 cycles a 12-entry slice FIFO is full, and at
       one index in and one primitive out per cycle the backlog never drains,
       so every later index takes 11 cycles.
     - high
     - ``idx_ready`` bounds the primitives ahead of a new index, so that
       every accepted index leaves within 10 cycles of a ready port.
     - ``+test=latency``
   * - DR3
     - With positions merged in batch order, a slice loads batch *b* + 1 only
       after batch *b*'s last vertex has passed. An indexed strip of 64
       vertices and 62 triangles per batch runs at 968 per 1,000 cycles.
     - high
     - Position records are taken round-robin from every slice and written at
       their batch block and slot, with one staging part per slice.
     - ``+test=strip``
   * - DR4
     - 64-bit positions, 32-bit primitive records and 32-bit entries need 1.07
       beats per primitive on a list at two updates, and on a strip even at
       1.2 updates, against one AXI beat and one staging line per cycle.
     - high
     - 24-bit primitive records and 16-bit short entries with a long form,
       97 bits on an indexed mesh and 122 on a strip at two updates.
     - ``+test=workload``, ``+test=strip``, which also count long forms
   * - DR5
     - ``prim_ready`` is registered in the slice, so a single register below
       the slice refills two cycles after it empties, and each batch change
       loses a cycle, about 990 per 1,000.
     - medium
     - A 4-entry FIFO below each slice, whose free count drives
       ``prim_ready``.
     - ``+test=workload``
   * - DR6
     - With 20% of a 100-triangle batch culled, a slice that buffered about 14
       primitives while waiting runs the rest of its turn at the index rate,
       about 840 per 1,000 cycles.
     - high
     - None at this size. The target is stated for primitives that survive,
       and the rate with a quarter culled is reported.
     - ``+test=culled``, figure recorded
   * - DR7
     - A timed ``scan_en`` with 4 ns of input delay reaches slice 1 after its
       phase edge 2.5 ns later, about 2.2 ns late, and a multicycle path
       turns that into a hold failure of the same size.
     - high
     - ``scan_en`` and ``scan_mode`` change only while ``test_clk`` is
       stopped, and are set by case analysis in every mode.
     - the scan shift simulation, with stop, switch and restart around a
       capture, and the capture timing runs
   * - DR8
     - A core reset after 5 beats of a 16-beat burst with 6 responses
       outstanding leaves the fabric owed 11 beats and sends 6 responses to a
       master whose count restarted.
     - high
     - The AXI master completes its bursts with ``axi_wstrb`` zero and takes
       every outstanding response before it enters reset.
     - ``+test=core_reset``, with an AXI protocol checker
   * - DR9
     - A core reset between the two ``reg_clk`` samples of the acknowledge
       synchronizer lets ``csr_ack`` rise for one cycle with data from a
       cleared register.
     - medium
     - The bridge's core-side synchronizer, acknowledge and read-data
       register are outside the core reset, and an access starts only when
       the core is out of reset.
     - ``+test=core_reset``, with register polling across the reset
   * - DR10
     - A 32-bit primitive record with a 12-bit batch reference wraps after
       4,096 batches, and batch 4,096 is drawn with batch 0's positions.
     - medium
     - The record carries no batch number, a batch table maps primitives to
       batches, every frame limit is stated, and the block stops with a
       status flag at each.
     - ``+test=limits``
   * - DR11
     - Six 64x256 macros in a 120 x 165 um slice leave the cells at about
       33%, and at 52% the channel is too narrow for an unreduced read path.
     - high
     - The outline is set from the first synthesis at 52%. Each row reduces
       its read data before it goes south, and the write trunk runs on M5 and
       M6 over the macro columns.
     - the first placement, utilization and global-route congestion
   * - DR12
     - The top's IR share of 2.0% does not close at about 7 mW per VDD bump.
     - medium
     - Shares of 2.1% for the top and 0.3% for a slice, VDD bumps over the
       macro columns, bumps modelled as the feed points under their pads.
     - the first IR analysis, then the IR runs of both workloads
   * - DR13
     - Two fresh tiles along a row, (0,0)-(1,0) and then (2,0)-(3,0), put
       every access on banks 0 and 1 under an (*x* mod 2, *y* mod 2)
       interleave, 500 per 1,000 cycles.
     - medium
     - Interleave by (*x* + *y*) mod 4, and a small write-back buffer that
       the forwarding searches and that retires writes in idle bank cycles.
     - ``+test=fresh``
   * - R2-1
     - A batch whose last index word completes no primitive, such as one
       strip of two vertices or a restart before the last two vertices, sends
       no batch-end flag, and the merge waits on that slice forever.
     - high
     - The last index word of every batch is flagged, and a null primitive
       with the batch-end flag follows whenever that word yields no surviving
       primitive.
     - ``+test=topologies``, ``+test=mixed``
   * - R2-2
     - The edge test on a triangle with a vertex at *w* <= 0 uses screen
       positions that are not projections, and removes tiles that the
       triangle covers.
     - high
     - Clip-flagged primitives skip the edge test and list every tile of the
       grid, lines with such a vertex included.
     - ``+test=mixed``, ``+test=topologies``
   * - R2-3
     - The shift-clock divider has no reset, so the first ``test_clk`` edge
       can raise any phase, and shift and capture edges come in an unknown
       order.
     - high
     - The divider is cleared while ``scan_mode`` is low, and the tester gives
       ``test_clk`` cycles in that state before it raises ``scan_mode``.
     - the scan shift simulation
   * - R2-4
     - At power-on the AXI master's count of outstanding bursts is unknown,
       and a drain waits for responses to bursts that were never sent.
     - high
     - ``por_n`` clears the master's tracking state at once, without a drain.
     - ``+test=core_reset``
   * - R2-5
     - A core reset while AW or W is stalled drops a raised VALID or changes
       its payload, which breaks the AXI handshake.
     - high
     - A core reset holds every raised VALID and its payload until its
       handshake, completes every burst whose AW was presented, and zeroes
       ``axi_wstrb`` only on beats not yet presented.
     - ``+test=core_reset``, with stalled AWREADY and WREADY
   * - R2-6
     - After a flush the slice that takes the new frame's first batch is
       undefined, so the merge and the batch builder can wait on different
       slices.
     - medium
     - A flush returns the batch number and the rotation to zero, so the
       first batch of every frame goes to slice 0.
     - ``+test=mixed``, ``+test=limits``
   * - R3-1
     - The last batch of each slice in a frame, or any batch whose vertices
       arrive late, took index words at half rate, because a registered
       ``idx_ready`` could not stop after a batch-end word.
     - medium
     - The one word that arrives after a batch-end word while the next
       buffer is not loaded is held in the index register, with
       ``idx_ready`` low, and starts once its batch's last vertex is written.
       Its latency counts from the later of its acceptance and that write.
     - ``+test=workload`` (``prims_per_kcycle``), ``+test=latency``

DR2. With the port ready from the cycle of acceptance, the first queued
primitive leaves two cycles later under the grant rule, so at most eight
primitives may be ahead of an accepted index. The derivation is in *Alioth-PA
plan*, section Latency bound.

DR6. Closing the gap needs about 40 entries of queue per slice, about 6,000
flops against a slice of 24,000 cells, so no fix is made and the figure is
recorded instead.

DR11. Six ``fakeram7_64x256`` take 9,337 um2. In a 120 x 165 um slice that
leaves room for the cells at about 33%, and a 52% outline at that width
narrows the channel to about 31 um, where about 800 through wires would take
73% of the vertical tracks.

DR12. The block draws about 110 mW, of which the SRAM figures are 83 mW, over
about 0.1 mm2. Scaling the kit's measured case to about 7 mW per VDD bump
gives 1.9% to 2.8% for the top.

The review also checked the following and found them sound: the cache read two
cycles after acceptance against slot reuse after 10 cycles, the loading and
assembling buffers on separate macros, the ``fakeram`` read of 218 ps
(derated) within the cycle, lockup-latch hold of 2.5 ns less skew, the locked
clock entries by mode, the clock insertion estimates (about 200 ps at the top,
300 ps in a slice, 620 to 700 ps for the shift clocks), the pin counts on the
north and south edges, and the strip's macros and cells in about 45 um.


Changes after the first full pass
=================================

The first whole sign-off of the routed top (run top_route_1) led to the
changes in *Alioth-PA plan* on the outline, the stream ports, phase ownership
and clock balance. Those changes were checked in the same way, against the
requirements and the changed plan alone, which gave rows CR1 to CR4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CR1
     - A register's shift insertion is the delay from ``test_clk`` through
       the divider to its multiplexer, plus its functional insertion, less
       the delay from ``clk`` to the same multiplexer. With ``clk`` at the
       south centre and ``test_clk`` on the west edge, at least 285 um of
       wire lie ahead of the multiplexers on one of them, and the first
       routed top gave 922 ps against 710 ps.
     - high
     - ``clk`` enters on the west edge just above ``test_clk``, and the
       divider and all six multiplexers stand at one root. At the
       clock-tree stage the south-centre pin gave 871 ps of shift insertion
       and the west pin 674 ps.
     - the project's clock check at SS and FF on the final layout
       (*Top clock tree, third run*; the release run)
   * - CR2
     - Six macros fix the slice at 142.6 um by 2 x 33.25 um plus the
       channel. With 1,321 um2 of cells, 50% needs a channel of about
       17.8 um, and the 18 um channel that tapped rows need gives 49.5% at
       most.
     - high
     - The outline counts the gaps between stacked macro rows as free
       area, and the rows stand six M4 tracks apart, so the channel is
       18.17 um and the slice starts at 51.6%. Two other floorplans were
       tried and recorded.
     - the floorplan check on the final slice (*Slice floorplan, third
       run*; the release run)
   * - CR3
     - If the top learned of vertex acceptance from a registered slice
       output, the busy flag would rise two cycles later, and a TILE write
       one or two cycles after a frame's first vertex would take effect
       instead of being ignored with WRITE_IGNORED.
     - medium
     - Each slice's handshake is sampled in ``pa_vertex_handshake``,
       clocked by that slice's own multiplexer output and placed beside the
       slice. It runs on ``clk`` in func and on phase *i* in the test
       modes, and the frame control reads its output a phase later.
     - ``+test=reg_reset``, which writes TILE 0 to 9 cycles around a
       frame's first vertex at each slice and fails with busy one or two
       cycles late; the test-mode sign-off
   * - CR4
     - Slice 3's ports were timed on phase 3, whose only sink at the top was
       the slice's clock pin, so the constraints counted from the ideal edge
       while sign-off counted 346 ps later, and 222 to 297 hold ends missed
       by up to 221 ps.
     - medium
     - The handshake registers give every phase a register at the top. A
       slice's stream ports count from the mean arrival of its clock's
       registers at the top, which is that register or the lockup latches
       beside the slice, balanced to the slice's own registers.
     - sign-off's sdc, slack and clocks checks in shift and capture
       (*Top test modes, first run*; the release run)

The changed plan was then read once more, against the requirements and the
plan alone, after ``clk`` moved to the west edge, the band of port buffers
was added, the handshake registers joined the chains, the slice outline was
packed and the M9 mesh was halved. That read gave rows R4-1 to R4-7.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R4-1
     - The slice's three macro rows take 140.98 of its 141.75 um, so the
       south band that the plan gave the assembler does not exist, and the
       utilization of 51.6% counts the gaps between macro rows, which hold
       no row (52.4% without them).
     - medium
     - The plan now places every cell in the channel, the assembler at its
       south end, and gives the utilization both ways. The routed slice
       closes with the assembler there, so no band is added back.
     - the routed slice's sign-off (*Slice floorplan, third run*; the
       release run)
   * - R4-2
     - The handshake register in the band has its scan input and output at
       the slice's south edge and its output at the strip, each at least
       144 um away, and the plan left repair buffers on its nets in the
       band.
     - medium
     - Repair buffers leave the band before each legalization, after the
       clock-tree and routing repairs too. The long nets are kept, since
       sampling in the strip would move the same length onto the port's
       wire, and their paths are timed in every mode.
     - the floorplan check's band rule and flat timing on the final layout
   * - R4-3
     - The plan's clock split did not add up: 196 ps before the registers'
       mean of 478 ps puts the slice pins at 282 ps, not 269 to 277 ps,
       and the register tree's rows were missing.
     - low
     - The split is given again from one run, with the register tree.
     - *Alioth-PA plan*, Clock insertion and skew
   * - R4-4
     - The die, the power density and the stream budgets still gave first
       estimates and "only wire" after the port buffers were added.
     - low
     - The plan gives the die as built (380.16 x 240.84 um) and the port
       buffer's share of the stream budget (at most 60 ps at SS).
     - *Alioth-PA plan*, Die and strip, Port budgets
   * - R4-5
     - The handshake register is reset with the core, while the slice's
       ``vtx_ready`` falls up to three cycles later, so the port accepts
       vertices while that register is held in reset.
     - low
     - None in the logic. The register only feeds the busy flag, which the
       same reset clears. Which vertices the slice takes around its own
       reset is the slice's behaviour, and its ready is low throughout that
       reset, which is what the rule on ports asks.
     - ``+test=core_reset``, ``+test=reg_reset``
   * - R4-6
     - "M7 straps under every other M9 strap" would put a single net on M7
       once M9 runs at half the M8 pitch.
     - low
     - The plan now says one M7 strap of each net every 11.11 um.
     - sign-off's grid and ir checks
   * - R4-7
     - The 64x256 macro's 521 pins cannot sit six M4 tracks apart, so the
       claim that a 0.288 um gap between macro rows leaves pin access is
       unproven.
     - low
     - None. The six tracks are the gap between macro rows, not the pin
       pitch, and the routed slice reaches every pin with no violation.
     - the router's check on the final slice


Spare cells and the revision field
==================================

The spare cells and the ID register's revision field of release 2.0 were
checked in the same way, against the requirements and the changed plan alone,
which gave rows R5-1 to R5-7. The points found sound were the top's mix
against a change of 40 gates in the proportions of the 1.1.1 ECO, the reach
of a grid square's corner (25.5 um at the top, 14.9 um in the slice), a spare
flop's behaviour in every mode, the tie cells against the slew and
capacitance limits, and the timing of a ten-level cone of LVT spares across
three 30 um hops (about 550 ps at SS).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R5-1
     - Against the plan's estimated cell counts (24,000 in the slice), 140
       spares are 0.6% of the slice, and the plan gave no measured share.
     - medium
     - None in the design. The built slice places 10,933 cells and the top
       53,062, so the spares are 1.34% and 1.53% of them. The plan now
       gives the measured counts and shares.
     - ``make LEVEL-spares``
   * - R5-2
     - A revision bit could be lost: synthesis could fold a tie's constant
       into the read logic, and a tie repair could copy a tie to each load
       and delete the original, so that moving the net would change nothing.
     - medium
     - Synthesis keeps each revision tie and its net (dont-touch), the flow
       runs no tie repair and marks the ties, their nets and the partners
       dont-touch, and the bench reads the ID. The spare check fails a
       revision tie without a load or without an open partner of the other
       value abutting it.
     - the bench's ID reads, ``make alioth_pa-spares``, ``make spare-cases``
   * - R5-3
     - A top group's tie cell drives 96 inputs and a slice group's 62,
       against the 24 that the plan allows a scan enable net, and
       dont-touch keeps repair off them.
     - low
     - None. The scan enable limit is the project's own for that tree; the
       kit's tie cells carry no timing arcs, fanout or capacitance limit,
       and sign-off's electrical check passes on both levels.
     - sign-off electrical
   * - R5-4
     - The band's port buffers, the handshake registers and the cells in
       the channels can never lie within reach of a group.
     - low
     - The plan and the check name these regions as outside the logic area,
       and the check gives their count and distance apart.
     - ``make alioth_pa-spares``
   * - R5-5
     - A top group is 13.4 um of one row, so its far cell can stand 32 um
       from a square's corner.
     - low
     - The reach is measured centre to centre, from each logic cell to the
       group's centre, as the plan says; groups are laid in rows of at most
       8 um round their centre.
     - ``make LEVEL-spares``
   * - R5-6
     - "The core clock's root" could be read as ``clk`` ahead of the
       multiplexers, which would give the spares ``clk`` in shift.
     - low
     - The plan now names the core clock multiplexer's output at the top
       and ``clk`` in the slice.
     - ``make alioth_pa-scan`` on phase 0
   * - R5-7
     - The plan gave neither the reach of dont-touch nor how equivalence
       treats the spare flops.
     - low
     - Dont-touch covers the spare instances and their tie nets alone, so
       hold repair may buffer the chain hops. Equivalence compares in the
       functional mode, where a spare flop loads its tied data input and
       feeds no compared point.
     - sign-off equiv and rtl, ``make equivalence-pa_slice``
