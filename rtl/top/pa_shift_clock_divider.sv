module pa_shift_clock_divider (
  input  logic test_clk,
  input  logic scan_mode,
  output logic shift_clk0,
  output logic shift_clk1,
  output logic shift_clk2,
  output logic shift_clk3
);

  logic phase0;
  logic phase1;

  // johnson counter, held clear outside scan mode
  always_ff @(posedge test_clk) begin
    if (!scan_mode) begin
      phase0 <= 1'b0;
      phase1 <= 1'b0;
    end else begin
      phase0 <= ~phase1;
      phase1 <= phase0;
    end
  end

  // named output cells carry the generated clocks
  BUFx2_ASAP7_75t_R u_shift_clock0_buffer (
    .A (phase0),
    .Y (shift_clk0)
  );

  BUFx2_ASAP7_75t_R u_shift_clock1_buffer (
    .A (phase1),
    .Y (shift_clk1)
  );

  INVx2_ASAP7_75t_R u_shift_clock2_inverter (
    .A (phase0),
    .Y (shift_clk2)
  );

  INVx2_ASAP7_75t_R u_shift_clock3_inverter (
    .A (phase1),
    .Y (shift_clk3)
  );

endmodule
