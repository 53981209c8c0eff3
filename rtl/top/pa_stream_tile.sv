module pa_stream_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         record_valid,
  output logic         record_ready,
  input  logic         record_odd,
  input  logic [63:0]  record_data,

  input  logic         flush,
  input  logic         restart,

  output logic         line_valid,
  output logic [127:0] line_data,
  output logic [3:0]   line_end,
  input  logic         line_grant,

  output logic         empty
);

  logic [63:0] held;
  logic        held_valid;
  logic        take;
  logic        store;
  logic        held_clk;

  // even tile in the low half, odd tile completes the line
  assign line_valid = record_valid ? record_odd : (flush && held_valid);
  assign line_end   = record_valid ? 4'd0 : 4'd8;
  assign line_data  = {record_data, held};

  assign record_ready = !record_odd || line_grant;
  assign take         = record_valid && record_ready;
  assign store        = take && !record_odd;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      held_valid <= 1'b0;
    end else if (store) begin
      held_valid <= 1'b1;
    end else if (take || (line_valid && line_grant)) begin
      held_valid <= 1'b0;
    end
  end

  pa_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= record_data;
  end

  assign empty = !held_valid;

endmodule
