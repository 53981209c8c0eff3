// included into each reset bench, which declares the outputs, their names and the clocks

bit checking = 1'b0;
realtime released;
string access = "none";
int control_unknown [CONTROLS];
realtime control_unknown_last [CONTROLS];
int qualified_errors [QUALIFIED];

initial begin
  for (int i = 0; i < CONTROLS; i++) begin
    control_unknown[i] = 0;
    control_unknown_last[i] = -1.0;
  end
  for (int i = 0; i < QUALIFIED; i++) begin
    qualified_errors[i] = 0;
  end
end

// outputs are sampled in the middle of every core cycle, the fastest clock of the level
always @(negedge clk) begin
  for (int i = 0; i < CONTROLS; i++) begin
    if ($isunknown(control[i])) begin
      control_unknown_last[i] = $realtime;
      if (checking) begin
        if (control_unknown[i] < 3) begin
          $display("UNKNOWN %s at %0.1f ns", CONTROL_NAMES[i], $realtime);
        end
        control_unknown[i]++;
      end
    end
  end
  for (int i = 0; i < QUALIFIED; i++) begin
    if (checking && qualifier[i] === 1'b1 && qualified_unknown[i]) begin
      if (qualified_errors[i] < 3) begin
        $display("UNKNOWN %s at %0.1f ns", QUALIFIED_NAMES[i], $realtime);
      end
      qualified_errors[i]++;
    end
  end
end

task automatic finish_checks();
  for (int i = 0; i < CONTROLS; i++) begin
    $display("CONTROL %s known_after_release_ns %0.1f unknown_samples %0d", CONTROL_NAMES[i],
             control_unknown_last[i] < released ? 0.0 : control_unknown_last[i] - released, control_unknown[i]);
  end
  for (int i = 0; i < QUALIFIED; i++) begin
    $display("QUALIFIED %s unknown_samples %0d", QUALIFIED_NAMES[i], qualified_errors[i]);
  end
  $display("ACCESS %s", access);
  $display("RESET_DONE released_ns %0.1f checked_from_ns %0.1f end_ns %0.1f", released,
           released + SETTLE_CYCLES * CLK_PERIOD, $realtime);
  $finish;
endtask
