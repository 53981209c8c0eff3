module pa_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         vtx_valid,
  output logic         vtx_ready,
  // reserved bits [255:192] are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] vtx_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         vtx_last,
  input  logic         idx_valid,
  output logic         idx_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  idx_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         prim_valid,
  input  logic         prim_ready,
  output logic [159:0] prim_data,
  output logic         pos_valid,
  input  logic         pos_ready,
  output logic [63:0]  pos_data,
  output logic         pos_last,
  input  logic         cfg_cull_back,
  input  logic         cfg_front_ccw,
  input  logic [1:0]   cfg_tile_shift,
  output logic         status_idle,
  // scan_in and scan_mode are connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic         reset_n;
  logic         vertex_valid;
  logic         vertex_last;
  logic [191:0] vertex_data;
  logic         index_valid;
  logic [23:0]  index_word;
  logic         prim_grant;
  logic         position_grant;
  logic         cull_back;
  logic         front_ccw;
  logic [1:0]   tile_shift;
  logic         vertex_clock;
  logic         index_clock;

  logic [1:0]   write_enable;
  logic [5:0]   write_slot;
  logic         vertex_write;
  logic         position_room;
  logic [1:0]   position_count_next;
  logic         index_present;
  logic         index_buffer;
  logic [3:0]   queue_count_next;
  logic         allocator_idle;

  logic         read_valid;
  logic         read_batch_end;
  logic [1:0]   read_kind;
  logic [17:0]  read_slots;
  logic         read_buffer;
  logic [2:0]   read_enable;

  logic [2:0][15:0] screen_x;
  logic [2:0][15:0] screen_y;
  logic [2:0][5:0]  vertex_outcode;
  logic [2:0]       vertex_clip;

  logic         record_valid;
  logic [138:0] record;
  logic [3:0]   assembler_busy;
  logic         assembler_idle;
  logic [138:0] prim_record;
  logic         primitive_idle;
  logic         position_idle;

  // input port registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    vertex_valid <= vtx_valid;
    index_valid <= idx_valid;
    prim_grant <= prim_ready;
    position_grant <= pos_ready;
    cull_back <= cfg_cull_back;
    front_ccw <= cfg_front_ccw;
    tile_shift <= cfg_tile_shift;
  end

  // a vertex that cannot be written yet stays here while vtx_ready is low
  pa_clock_gate u_vertex_clock_gate (
    .clk         (clk),
    .enable      (vtx_ready),
    .test_enable (scan_en),
    .gated_clk   (vertex_clock)
  );

  always_ff @(posedge vertex_clock) begin
    vertex_data <= vtx_data[191:0];
    vertex_last <= vtx_last;
  end

  // an index word that arrives before its batch is loaded stays here while idx_ready is low
  pa_clock_gate u_index_clock_gate (
    .clk         (clk),
    .enable      (idx_ready),
    .test_enable (scan_en),
    .gated_clk   (index_clock)
  );

  always_ff @(posedge index_clock) begin
    index_word <= idx_data[23:0];
  end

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
    .stage_busy          ({assembler_busy, read_valid | read_batch_end, index_present}),
    .queue_count_next    (queue_count_next),
    .idle                (allocator_idle)
  );

  pa_index_front_end u_index_front_end (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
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

  // vertex cache, copy k of both buffers in row k
  for (genvar row = 0; row < 3; row++) begin : g_row
    pa_cache_row u_cache_row (
      .clk            (clk),
      .write_enable   (write_enable),
      .write_slot     (write_slot),
      .write_data     (vertex_data),
      .read_enable    (read_enable[row]),
      .read_buffer    (read_buffer),
      .read_slot      (read_slots[6*row +: 6]),
      .screen_x       (screen_x[row]),
      .screen_y       (screen_y[row]),
      .vertex_outcode (vertex_outcode[row]),
      .vertex_clip    (vertex_clip[row])
    );
  end

  pa_assembler u_assembler (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .cull_back       (cull_back),
    .front_ccw       (front_ccw),
    .read_valid      (read_valid),
    .read_batch_end  (read_batch_end),
    .read_kind       (read_kind),
    .read_slots      (read_slots),
    .tile_shift      (tile_shift),
    .screen_x        (screen_x),
    .screen_y        (screen_y),
    .vertex_outcode  (vertex_outcode),
    .vertex_clip     (vertex_clip),
    .record_valid    (record_valid),
    .record          (record),
    .stage_busy      (assembler_busy),
    .idle            (assembler_idle)
  );

  pa_primitive_fifo u_primitive_fifo (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .grant        (prim_grant),
    .record_valid (record_valid),
    .record       (record),
    .prim_valid   (prim_valid),
    .prim_record  (prim_record),
    .count_next   (queue_count_next),
    .idle         (primitive_idle)
  );

  assign prim_data = {16'b0, prim_record[138:43], 2'b0, prim_record[42:23], prim_record[22:5], 3'b0, prim_record[4:0]};

  pa_position_fifo u_position_fifo (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .grant      (position_grant),
    .push       (vertex_write),
    .push_last  (vertex_last),
    .push_data  (vertex_data[191:128]),
    .pos_valid  (pos_valid),
    .pos_data   (pos_data),
    .pos_last   (pos_last),
    .room       (position_room),
    .count_next (position_count_next),
    .idle       (position_idle)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_idle <= 1'b1;
    end else begin
      status_idle <= allocator_idle & !read_valid & !read_batch_end & assembler_idle & primitive_idle & position_idle;
    end
  end

  assign scan_out = 4'b0;

endmodule
