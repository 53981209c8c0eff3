// Proof model for the slice's idle flag (rtl/slice/pa_slice.sv): in the cycle in which a batch's last
// index word is read (read_batch_end), the slot allocator is never idle, so the flag's term
// !read_batch_end adds nothing. The slot allocator and the index front end are connected as in
// pa_slice; every other input of theirs is left free, which allows more behaviour than the slice has.
// The one clock gate on the path (the front end's read registers) passes the clock here: of its
// registers only read_buffer is read, as release_buffer, and only in the cycle after a load, when the
// gated and the free-running register hold the same value.
// CONTROL = 1 asks for the opposite claim, which must fail, to show that the proof can fail.

module pa_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule

module slice_batch_end #(
  parameter bit CONTROL = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        vertex_valid,
  input  logic        vertex_last,
  input  logic        position_room,
  input  logic [1:0]  position_count_next,
  input  logic        index_valid,
  input  logic [23:0] index_word,
  input  logic [5:0]  stage_busy,
  input  logic [3:0]  queue_count_next,
  output logic        bad
);

  logic        vtx_ready;
  logic [1:0]  write_enable;
  logic [5:0]  write_slot;
  logic        vertex_write;
  logic        idx_ready;
  logic        index_present;
  logic        index_buffer;
  logic        allocator_idle;
  logic        read_valid;
  logic        read_batch_end;
  logic [1:0]  read_kind;
  logic [17:0] read_slots;
  logic        read_buffer;
  logic [2:0]  read_enable;

  pa_slot_allocator u_slot_allocator (
    .clk                 (clk),
    .reset_n             (reset_n),
    .vertex_valid        (vertex_valid),
    .vertex_last         (vertex_last),
    .vtx_ready           (vtx_ready),
    .write_enable        (write_enable),
    .write_slot          (write_slot),
    .vertex_write        (vertex_write),
    .position_room       (position_room),
    .position_count_next (position_count_next),
    .index_valid         (index_valid),
    .index_batch_end     (index_word[23]),
    .idx_ready           (idx_ready),
    .index_present       (index_present),
    .index_buffer        (index_buffer),
    .release_valid       (read_batch_end),
    .release_buffer      (read_buffer),
    .stage_busy          (stage_busy),
    .queue_count_next    (queue_count_next),
    .idle                (allocator_idle)
  );

  pa_index_front_end u_index_front_end (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (1'b0),
    .index_present  (index_present),
    .index_word     (index_word),
    .index_buffer   (index_buffer),
    .read_valid     (read_valid),
    .read_batch_end (read_batch_end),
    .read_kind      (read_kind),
    .read_slots     (read_slots),
    .read_buffer    (read_buffer),
    .read_enable    (read_enable)
  );

  assign bad = CONTROL ? read_batch_end & !allocator_idle : read_batch_end & allocator_idle;

endmodule
