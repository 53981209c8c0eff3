module pa_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // the tester drives the reset directly in scan mode
  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
