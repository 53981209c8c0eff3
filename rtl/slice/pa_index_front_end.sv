module pa_index_front_end (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        index_present,
  input  logic [23:0] index_word,
  input  logic        index_buffer,
  output logic        read_valid,
  output logic        read_batch_end,
  output logic [1:0]  read_kind,
  output logic [17:0] read_slots,
  output logic        read_buffer,
  output logic [2:0]  read_enable
);

  localparam logic [1:0] POINT = 2'd0;
  localparam logic [1:0] LINE = 2'd1;
  localparam logic [1:0] TRIANGLE = 2'd2;

  logic [1:0] history_count;
  logic       history_odd;
  logic [5:0] history_first;
  logic [5:0] history_last;
  logic [5:0] history_second;

  logic [5:0] slot_a;
  logic [5:0] slot_b;
  logic [5:0] slot_c;
  logic       connected;
  logic       fan;
  logic [1:0] kind;
  logic       restart;
  logic       batch_end;
  logic       strip_start;
  logic [1:0] vertices_before;
  logic       odd;
  logic       complete;
  logic [5:0] slot0;
  logic [5:0] slot1;
  logic [5:0] slot2;
  logic       read_clock;

  // word fields
  assign slot_a = index_word[5:0];
  assign slot_b = index_word[11:6];
  assign slot_c = index_word[17:12];
  assign connected = (index_word[19:18] == 2'd1) | (index_word[19:18] == 2'd2);
  assign fan = index_word[19:18] == 2'd2;
  assign kind = index_word[21] ? TRIANGLE : {1'b0, index_word[20]};
  assign restart = index_word[22];
  assign batch_end = index_word[23];

  // strip and fan history before this word
  assign strip_start = restart | (history_count == 2'd0);
  assign vertices_before = strip_start ? 2'd0 : history_count;
  assign odd = !strip_start & history_odd;

  // slots in primitive order
  always_comb begin
    slot0 = slot_a;
    slot1 = 6'd0;
    slot2 = 6'd0;
    complete = 1'b1;
    if (!connected) begin
      if (kind != POINT) begin
        slot1 = slot_b;
      end
      if (kind == TRIANGLE) begin
        slot2 = slot_c;
      end
    end else if (kind == LINE) begin
      slot0 = history_last;
      slot1 = slot_a;
      complete = vertices_before != 2'd0;
    end else if (kind == TRIANGLE) begin
      slot0 = fan ? history_first : (odd ? history_last : history_second);
      slot1 = (fan | !odd) ? history_last : history_second;
      slot2 = slot_a;
      complete = vertices_before == 2'd2;
    end
  end

  // history update, cleared after the batch end word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      history_count <= 2'd0;
    end else if (index_present) begin
      if (batch_end) begin
        history_count <= 2'd0;
      end else if (connected) begin
        history_count <= (vertices_before == 2'd2) ? 2'd2 : vertices_before + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (index_present & connected) begin
      history_odd <= !odd;
      history_first <= strip_start ? slot_a : history_first;
      history_second <= history_last;
      history_last <= slot_a;
    end
  end

  // stage 1 registers drive the cache read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_batch_end <= 1'b0;
    end else begin
      read_valid <= index_present & complete;
      read_batch_end <= index_present & batch_end;
    end
  end

  pa_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (index_present),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_kind <= kind;
    read_slots <= {slot2, slot1, slot0};
    read_buffer <= index_buffer;
  end

  // copies read by the primitive's vertices
  assign read_enable = {read_valid & (read_kind == TRIANGLE), read_valid & (read_kind != POINT), read_valid};

endmodule
