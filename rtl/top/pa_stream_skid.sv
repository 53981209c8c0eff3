module pa_stream_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_take;
  logic             out_take;
  logic             main_load;
  logic             spare_load;
  logic             main_clk;
  logic             spare_clk;

  assign in_take  = in_valid && in_ready;
  assign out_take = out_valid && out_ready;

  assign main_load  = (spare_valid && out_take) || (in_take && (!out_valid || out_take));
  assign spare_load = in_take && out_valid && !out_take;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (main_load) begin
        out_valid <= 1'b1;
      end else if (out_take) begin
        out_valid <= 1'b0;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (out_take) begin
        spare_valid <= 1'b0;
      end
      in_ready <= !spare_load && (!spare_valid || out_take);
    end
  end

  // data
  pa_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  pa_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
