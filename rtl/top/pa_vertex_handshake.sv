module pa_vertex_handshake (
  input  logic clk,
  input  logic reset_n,
  input  logic vertex_valid,
  input  logic vertex_ready,
  output logic vertex_accepted
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vertex_accepted <= 1'b0;
    end else begin
      vertex_accepted <= vertex_valid & vertex_ready;
    end
  end

endmodule
