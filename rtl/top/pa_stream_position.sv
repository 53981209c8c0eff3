module pa_stream_position (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         record_valid,
  output logic         record_ready,
  input  logic [1:0]   record_slice,
  input  logic [12:0]  record_batch,
  input  logic [5:0]   record_slot,
  input  logic [63:0]  record_data,

  input  logic         flush,
  input  logic         restart,

  output logic         line_valid,
  output logic [1:0]   line_slice,
  output logic [12:0]  line_batch,
  output logic [4:0]   line_index,
  output logic         line_whole,
  output logic [127:0] line_data,
  input  logic         line_grant,

  output logic         empty
);

  logic [3:0]  held_valid;
  logic [12:0] held_batch [4];
  logic [4:0]  held_index [4];
  logic [63:0] held_data [4];

  logic [1:0]  flush_slice;
  logic [1:0]  slice;
  logic        odd;
  logic        take;
  logic        flush_take;
  logic [3:0]  store;
  logic [3:0]  held_clk;

  // lowest slice with a half line waiting at a flush
  always_comb begin
    flush_slice = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (held_valid[s]) begin
        flush_slice = 2'(s);
      end
    end
  end

  assign slice = record_valid ? record_slice : flush_slice;
  assign odd   = record_slot[0];

  // records of a slice come in slot order: an even slot waits in the low
  // half, the odd slot after it completes the line, and an even slot that
  // finds a half still held (the end of an odd-sized batch) sends it alone
  assign line_valid = record_valid ? (odd || held_valid[slice]) : (flush && held_valid != 4'b0000);
  assign line_slice = slice;
  assign line_batch = held_batch[slice];
  assign line_index = held_index[slice];
  assign line_whole = record_valid && odd;
  assign line_data  = {record_data, held_data[slice]};

  assign record_ready = !(odd || held_valid[record_slice]) || line_grant;
  assign take         = record_valid && record_ready;
  assign flush_take   = !record_valid && line_valid && line_grant;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      store[s] = take && !odd && record_slice == 2'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      held_valid <= 4'b0000;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (store[s]) begin
          held_valid[s] <= 1'b1;
        end else if ((take && record_slice == 2'(s)) || (flush_take && flush_slice == 2'(s))) begin
          held_valid[s] <= 1'b0;
        end
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_held
    logic [12:0] batch;
    logic [4:0]  index;
    logic [63:0] data;

    pa_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (store[s]),
      .test_enable (scan_en),
      .gated_clk   (held_clk[s])
    );

    always_ff @(posedge held_clk[s]) begin
      batch <= record_batch;
      index <= record_slot[5:1];
      data  <= record_data;
    end

    assign held_batch[s] = batch;
    assign held_index[s] = index;
    assign held_data[s]  = data;
  end

  assign empty = held_valid == 4'b0000;

endmodule
