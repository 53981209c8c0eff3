module pa_slot_allocator (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       vertex_valid,
  input  logic       vertex_last,
  output logic       vtx_ready,
  output logic [1:0] write_enable,
  output logic [5:0] write_slot,
  output logic       vertex_write,
  input  logic       position_room,
  input  logic [1:0] position_count_next,
  input  logic       index_valid,
  input  logic       index_batch_end,
  output logic       idx_ready,
  output logic       index_present,
  output logic       index_buffer,
  input  logic       release_valid,
  input  logic       release_buffer,
  input  logic [5:0] stage_busy,
  input  logic [3:0] queue_count_next,
  output logic       idle
);

  logic       vertex_granted;
  logic       vertex_held;
  logic       load_buffer;
  logic [1:0] buffer_loaded;
  logic       index_granted;
  logic       index_held;

  logic       vertex_pending;
  logic       vertex_held_next;
  logic       load_buffer_next;
  logic [1:0] buffer_loaded_next;
  logic       index_waiting;
  logic       index_held_next;
  logic       index_buffer_next;
  logic       position_fits;
  logic [3:0] words_in_flight;
  logic [4:0] occupancy;
  logic       vtx_ready_next;
  logic       idx_ready_next;

  // vertex write into the loading buffer
  assign vertex_pending = (vertex_valid & vertex_granted) | vertex_held;
  assign vertex_write = vertex_pending & !buffer_loaded[load_buffer] & position_room;
  assign write_enable = {vertex_write & load_buffer, vertex_write & !load_buffer};
  assign vertex_held_next = vertex_pending & !vertex_write;
  assign load_buffer_next = load_buffer ^ (vertex_write & vertex_last);

  // a buffer holds a batch from its last vertex until the read of its last index word
  always_comb begin
    buffer_loaded_next = buffer_loaded;
    if (vertex_write & vertex_last) begin
      buffer_loaded_next[load_buffer] = 1'b1;
    end
    if (release_valid) begin
      buffer_loaded_next[release_buffer] = 1'b0;
    end
  end

  // vtx_ready is set a cycle ahead, so one vertex after a batch end or one that finds
  // the position queue full can arrive and not be written. It waits in the port
  // register as held, and the register is reloaded only while its vertex is written.
  assign position_fits = (position_count_next != 2'd2) | !vtx_ready;
  assign vtx_ready_next = !vertex_held_next & !buffer_loaded_next[load_buffer_next] & position_fits;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vertex_granted <= 1'b0;
      vertex_held <= 1'b0;
      load_buffer <= 1'b0;
      write_slot <= 6'd0;
      buffer_loaded <= 2'b00;
      vtx_ready <= 1'b0;
    end else begin
      vertex_granted <= vtx_ready;
      vertex_held <= vertex_held_next;
      load_buffer <= load_buffer_next;
      if (vertex_write) begin
        write_slot <= vertex_last ? 6'd0 : write_slot + 6'd1;
      end
      buffer_loaded <= buffer_loaded_next;
      vtx_ready <= vtx_ready_next;
    end
  end

  // one word after a batch end can likewise arrive before its batch is loaded. It
  // waits in the index register as held and starts once the batch's last vertex is in.
  assign index_waiting = (index_valid & index_granted) | index_held;
  assign index_present = index_waiting & buffer_loaded[index_buffer];
  assign index_held_next = index_waiting & !index_present;
  assign index_buffer_next = index_buffer ^ (index_present & index_batch_end);

  // primitives ahead of a new word are the FIFO entries, the word that may arrive now
  // or a held one, the index register and stages 1 to 5. At most 8 of them keep every
  // primitive within 10 cycles of a ready port.
  always_comb begin
    words_in_flight = {3'd0, idx_ready | index_held_next};
    for (int stage = 0; stage < 6; stage++) begin
      words_in_flight = words_in_flight + {3'd0, stage_busy[stage]};
    end
  end

  assign occupancy = {1'b0, queue_count_next} + {1'b0, words_in_flight};

  assign idx_ready_next = buffer_loaded_next[index_buffer_next] & (occupancy <= 5'd8);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index_granted <= 1'b0;
      index_held <= 1'b0;
      index_buffer <= 1'b0;
      idx_ready <= 1'b0;
    end else begin
      index_granted <= idx_ready;
      index_held <= index_held_next;
      index_buffer <= index_buffer_next;
      idx_ready <= idx_ready_next;
    end
  end

  assign idle = (buffer_loaded == 2'b00) & (write_slot == 6'd0) & !vertex_pending & !index_waiting;

endmodule
