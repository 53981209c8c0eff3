module pa_stream_batch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         record_valid,
  output logic         record_ready,
  input  logic [1:0]   record_word,
  input  logic [20:0]  record_first_prim,

  input  logic         flush,
  input  logic         restart,

  output logic         line_valid,
  output logic [127:0] line_data,
  output logic [3:0]   line_end,
  input  logic         line_grant,

  output logic         empty
);

  logic [20:0] held [3];
  logic [1:0]  fill;
  logic        completes;
  logic        take;
  logic [2:0]  store;
  logic [2:0]  held_clk;

  assign completes = record_word == 2'd3;

  // four words to a line, upper eleven bits of each word zero
  assign line_valid = record_valid ? completes : (flush && fill != 2'd0);
  assign line_end   = record_valid ? 4'd0 : {fill, 2'b00};
  assign line_data  = {11'd0, record_first_prim, 11'd0, held[2], 11'd0, held[1], 11'd0, held[0]};

  assign record_ready = !completes || line_grant;
  assign take         = record_valid && record_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      fill <= 2'd0;
    end else if (take) begin
      fill <= record_word + 2'd1;
    end else if (line_valid && line_grant) begin
      fill <= 2'd0;
    end
  end

  for (genvar w = 0; w < 3; w++) begin : g_word
    assign store[w] = take && record_word == 2'(w);

    pa_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (store[w]),
      .test_enable (scan_en),
      .gated_clk   (held_clk[w])
    );

    logic [20:0] word;

    always_ff @(posedge held_clk[w]) begin
      word <= record_first_prim;
    end

    assign held[w] = word;
  end

  assign empty = fill == 2'd0;

endmodule
