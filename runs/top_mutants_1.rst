Top bench mutants, the seven survivors of the release run
==========================================================

In the sign-off of *Release, second run* (commit 4d83f28) the top's bench caught 26 of the 30 mutants
drawn over all modules and 17 of the 20 drawn over the control logic. The bars (85% and 70%) were met,
and seven mutants survived. This record reads each survivor, gives the two that a test could catch a
better test, and states for the other five why no test at the ports can catch them.

How the survivors were read
---------------------------

The sign-off's mutant check writes one mutated netlist with every mutant behind a selector, and the
place of each mutant was traced in it back to the unrolled loop index or instance it sits in (for
example entry 9, port 0 and pass 0 of the write-back pick). The same netlist was then built with the
changed bench, the way the sign-off builds it, and each survivor was run on its own with
``+signoff_mutant=N`` in every bench run. For the five that no run catches, every run was also repeated
with ``+axi_trace``, which prints the cycle, address and length of every AXI burst, and the trace was
compared with that of the unmutated design.

The survivors
-------------

=== ============================================ ===================================================== ===========================
no. place                                        effect                                                outcome
=== ============================================ ===================================================== ===========================
0   ``pa_assembler.sv:111``, slice 1,            stage 2 is not counted as busy while it holds a null  caught by the backlog
    ``batch_end2`` stuck at 0 in                 batch-end primitive, so the slot allocator counts one frames of the ``planes``
    ``stage_busy``                               word in flight too few and lets one word too many in  run (new)
                                                 when that is the cycle in which its bound stops the
                                                 index stream; the word overwrites a queued primitive
23  ``pa_position_intake.sv:106``,               the round robin serves slices 1 and 2 by turns and    caught by the intake turn
    ``last_grant[0]`` stuck at 1                 takes from slices 0 and 3 only when neither has a     check of the rate runs
                                                 record; the image and the counts do not change, only  (new)
                                                 the order of positions and the waiting of the streams
19  ``pa_stream_primitive.sv:72``,               byte 14 of the held primitive line is loaded on every no test at the ports
    ``offset + 4'(k) == 4'(i)`` stuck at 1 for   record, not only by the record that places a byte     (proved on a model)
    *i* = 14, *k* = 2                            there
96  ``pa_stream_primitive.sv:72``, the load of   byte 13 is not loaded by the record that starts at    no test at the ports
    byte *i* = 13 for *k* = 0 stuck at 0         offset 13                                             (proved on a model)
20  ``pa_slice.sv:230``, slice 2,                the slice's idle flag leaves out the cycle in which   no test at the ports
    ``!read_batch_end`` stuck at 1               a batch's last index word is read                     (proved on a model)
104 ``pa_binner_setup.sv:219``, ``rst_n`` stuck  the setup stage's ``vector_valid`` is not reset       no test at the ports
    at 1 for ``vector_valid``                                                                          (argued, not proved)
93  ``pa_tile_write_buffer.sv:181``, the pick    entry 9 of the write-back buffer is never written     no test at the ports
    condition stuck at 0 for entry 9, port 0,    back by port 0 in the first pass, which skips banks   found
    pass 0                                       that the issue stage will likely read
=== ============================================ ===================================================== ===========================

Mutant 0. No run had a slice's primitive queue standing full at the moment a null batch-end primitive
was in the assembler's stage 2. The ``planes`` run now ends with case ``backlog``, ten frames in which
the bench holds slice 0 before the last index word of batch 0, so that the merge waits while slices 1
to 3 fill their queues, and in which the null batch-end primitive of each of those slices comes at a
different word in every frame. With the mutant, slice 1 took 14 index words in frame 9 where every
unmutated frame takes 13, and the run failed on BIN_COUNT (0x72 read, 0x73 expected) and on the
bytes of the overwritten primitive.

Mutant 23. The interface specification takes position records round-robin from every slice that has
one. The rate runs (no valid gaps, AXI always ready, first batches of 64 or 63 vertices in every
slice) now check that the four slices take their first batch's last vertex within 8 cycles of each
other. Unmutated they are 3 cycles apart in every frame of those runs (230 to 233 cycles after the
first vertex in ``workload``); with the mutant, 375, 118, 119 and 374, and the ``workload`` run fails.

Mutant 19. Byte 14 of a held line is read only when the record at offset 15 (record *p* with *p* mod
16 = 5) completes the line, or by a flush with 15 bytes held; both follow the record at offset 12
(*p* mod 16 = 4), which loads byte 14 with its last byte, with no other record between. Primitive
numbers are given in order from 0 in every frame, so the extra loads are never read into a strobed
byte. The only bytes they can change are those written with their strobes low, which the interface
specification makes don't care.

Mutant 96. The record at offset 13 (*p* mod 16 = 15) completes its line and sends its first byte to
the line directly; the held copy of byte 13 is next read after records 4 or 9 of the next group of 16
have loaded it again. Both were then proved on a model of the stream (``make proofs``): the stream and its changed
copy, fed the same records, send the same lines with the same strobed bytes, with the numbering in
order from 0 and no record after the flush's partial line built into the model. Those two guarantees
of the rest of the block were read from the RTL (the merge numbers primitives in order, the flush
starts after the merge and the binner have been idle for four cycles, and the skid buffer in front of
the stream sends its records without a gap); they are not proved. A control that leaves byte 5
unloaded is refuted by the same model.

Mutant 20. ``read_batch_end`` is high only in the cycle in which the slice reads a batch's last index
word. In that cycle the buffer being read still holds its batch (that same read frees it at the end of
the cycle), so the slot allocator is not idle, and the term changes nothing. This one was then proved:
``make proofs`` (``tests/proofs``) shows by temporal induction, with the slot allocator and the index
front end connected as in the slice and every other input free, that ``read_batch_end`` and an idle
allocator never meet; the proof closes at induction length 2, and its control (the opposite claim)
ends with a counterexample.

Mutant 104. In the first reset cycle ``vector_valid`` takes the stage's load condition, and from the
second, with the entry FIFO and ``product_valid`` cleared by their own resets, it takes 0; nothing
downstream reads it while ``product_valid`` is held at 0. Each reset input is held low for at least
four cycles of its clock, as the interface specification requires, so the mutant changes the state
only inside a reset.

Mutant 93. Entry 9 is then written back only in the second pass, when no port-0 entry qualifies in the
first pass and no earlier entry in the second. The write-back buffer forwards the newest state of a
tile to every update that searches it, so the order of write-backs is not visible at the ports (the
interface specification's table of where requests meet). It could change when the binner stalls; in
none of the twelve runs did it change the cycle, address or length of a single AXI burst.

For mutants 19, 96, 20, 104 and 93 the AXI burst traces of every run are the same as unmutated. The
arguments for mutants 104 and 93 were made by reading the RTL and are not proofs; mutant 20 is proved
on a model of its two units, and mutants 19 and 96 on a model of the stream under the two guarantees
above. The sign-off's own proof did not decide these mutants within its time on the whole design. All
five stay listed in the README.

Results
-------

The sources' sign-off groups (lock, design, bench, coverage, mutants) were run on the changed bench at
both levels with the commit that adds it. The slice's bench shares the stream driver and the case
folder, and its five groups pass as before (mutants 100% and 100%).

==================================== ========================= =========================
figure                               release run (4d83f28)     with the new checks
==================================== ========================= =========================
mutants caught, all modules          26 of 30 (86.7%)          28 of 30 (93.3%)
mutants caught, control logic        17 of 20 (85.0%)          17 of 20 (85.0%)
survivors                            0, 19, 20, 23, 93, 96,    19, 20, 93, 96, 104
                                     104
line and branch coverage, top        99.9 and 99.5%            99.9 and 99.5%
bench runs at the top                12                        12 (the sign-off allows 12)
workload rate                        1002                      1002
==================================== ========================= =========================

The backlog frames went into the ``planes`` run, since the sign-off takes at most twelve runs; that
run now takes about 1.9 s of the bench's 15 s. The draw of mutants follows the RTL, which did not
change, so the same 50 mutants were drawn.
