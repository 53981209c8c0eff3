// included into the bench that shift_test.py writes, which declares the probes, chain tables and ports

localparam int LOAD_SHIFTS = MAX_LENGTH + 32;
localparam int UNLOAD_SHIFTS = MAX_LENGTH + 8;
localparam realtime HALF_PERIOD = PERIOD_NS / 2.0;
localparam realtime SETTLE = 0.1;
localparam realtime STOPPED = 4 * PERIOD_NS;
localparam int REPORTED = 5;

logic [CHAINS-1:0] load_pattern [LOAD_SHIFTS];
logic [CHAINS-1:0] unload_pattern [UNLOAD_SHIFTS];
logic [FLOPS-1:0] loaded;
logic [FLOPS-1:0] captured;
logic [FLOPS-1:0] clock_before [PHASES];
logic [FLOPS-1:0] clock_after [PHASES];
logic [FLOPS-1:0] data_before [PHASES];

int measured [CHAINS];
int load_errors [CHAINS];
int order_errors [CHAINS];
int unload_errors [CHAINS];
int clocked_per_phase [PHASES];
int clocked;
int changed;
int held;
int unknown_clock;
int capture_errors;
int held_errors;
int phase_errors;
int double_clocked;

task automatic test_cycle();
  #(HALF_PERIOD) test_clock = 1'b1;
  #(HALF_PERIOD) test_clock = 1'b0;
endtask

// one shift moves every chain by one bit: one test clock cycle per phase
task automatic shift(input logic [CHAINS-1:0] bits);
  scan_in = bits;
  repeat (PHASES) test_cycle();
endtask

function automatic logic parity(input int value);
  return logic'(value & 1);
endfunction

initial begin
  test_clock = 1'b0;
  scan_mode = 1'b0;
  scan_en = 1'b0;
  scan_in = '0;
  for (int n = 0; n < LOAD_SHIFTS; n++) begin
    load_pattern[n] = CHAINS'($urandom);
  end
  for (int n = 0; n < UNLOAD_SHIFTS; n++) begin
    unload_pattern[n] = CHAINS'($urandom);
  end
  for (int c = 0; c < CHAINS; c++) begin
    measured[c] = -1;
    load_errors[c] = 0;
    order_errors[c] = 0;
    unload_errors[c] = 0;
  end

  // divider clear with scan_mode low; a level without a divider gets no cycles here, since its
  // tester clock would clock the flops functionally
  repeat (CLEAR_CYCLES) test_cycle();

  // stop, enter shift, restart
  #(STOPPED);
  scan_mode = 1'b1;
  scan_en = 1'b1;
  #(STOPPED);

  // load: from the all-X start a chain of length L shows its first known bit after L shifts, and
  // each flop's QN inverts, so the bit shifted in at n - L leaves inverted when L is odd
  for (int n = 0; n <= LOAD_SHIFTS; n++) begin
    for (int c = 0; c < CHAINS; c++) begin
      if (measured[c] < 0 && scan_out[c] !== 1'bx) begin
        measured[c] = n;
      end
      if (n < CHAIN_LENGTH[c] ? scan_out[c] !== 1'bx
                              : scan_out[c] !== (load_pattern[n - CHAIN_LENGTH[c]][c] ^ parity(CHAIN_LENGTH[c]))) begin
        if (load_errors[c] < REPORTED) begin
          $display("LOAD_MISMATCH chain %0d shift %0d scan_out %b", c, n, scan_out[c]);
        end
        load_errors[c]++;
      end
    end

    // once every chain is full, each flop holds the bit that its place in the chain order gives; the
    // check is repeated over the last shifts, so that two flops out of order differ in one of them
    if (n >= MAX_LENGTH) begin
      loaded = flop_state;
      for (int c = 0; c < CHAINS; c++) begin
        for (int p = 0; p < CHAIN_LENGTH[c]; p++) begin
          if (loaded[CHAIN_START[c] + p] !== ~(load_pattern[n - 1 - p][c] ^ parity(p))) begin
            if (order_errors[c] < REPORTED) begin
              $display("ORDER_MISMATCH chain %0d shift %0d position %0d flop %0d qn %b", c, n, p,
                       CHAIN_START[c] + p, loaded[CHAIN_START[c] + p]);
            end
            order_errors[c]++;
          end
        end
      end
    end

    if (n < LOAD_SHIFTS) begin
      shift(load_pattern[n]);
    end
  end

  // capture: stop, lower scan_en, one pulse of each phase, stop
  #(STOPPED);
  scan_en = 1'b0;
  #(STOPPED);
  for (int phase = 0; phase < PHASES; phase++) begin
    #(HALF_PERIOD);
    clock_before[phase] = flop_clock;
    data_before[phase] = flop_data;
    test_clock = 1'b1;
    #(SETTLE);
    clock_after[phase] = flop_clock;
    #(HALF_PERIOD - SETTLE);
    test_clock = 1'b0;
  end
  #(STOPPED);
  captured = flop_state;

  // a flop that saw one rising edge holds its D from just before that edge, on its own phase; one
  // that saw none, such as behind a closed clock gate, holds what the load left
  clocked = 0;
  changed = 0;
  held = 0;
  unknown_clock = 0;
  capture_errors = 0;
  held_errors = 0;
  phase_errors = 0;
  double_clocked = 0;
  for (int phase = 0; phase < PHASES; phase++) begin
    clocked_per_phase[phase] = 0;
  end
  for (int f = 0; f < FLOPS; f++) begin
    int rises;
    int rise_phase;
    bit unknown;
    rises = 0;
    rise_phase = -1;
    unknown = 1'b0;
    for (int phase = 0; phase < PHASES; phase++) begin
      if ($isunknown({clock_before[phase][f], clock_after[phase][f]})) begin
        unknown = 1'b1;
      end else if (!clock_before[phase][f] && clock_after[phase][f]) begin
        rises++;
        rise_phase = phase;
      end
    end
    if (captured[f] !== loaded[f]) begin
      changed++;
    end
    if (unknown) begin
      unknown_clock++;
    end else if (rises > 1) begin
      double_clocked++;
    end else if (rises == 0) begin
      held++;
      if (captured[f] !== loaded[f]) begin
        if (held_errors < REPORTED) begin
          $display("HELD_MISMATCH flop %0d loaded %b captured %b", f, loaded[f], captured[f]);
        end
        held_errors++;
      end
    end else begin
      clocked++;
      clocked_per_phase[rise_phase]++;
      if (rise_phase != FLOP_PHASE[f]) begin
        if (phase_errors < REPORTED) begin
          $display("PHASE_MISMATCH flop %0d phase %0d expected %0d", f, rise_phase, FLOP_PHASE[f]);
        end
        phase_errors++;
      end
      if (captured[f] !== ~data_before[rise_phase][f]) begin
        if (capture_errors < REPORTED) begin
          $display("CAPTURE_MISMATCH flop %0d d %b qn %b", f, data_before[rise_phase][f], captured[f]);
        end
        capture_errors++;
      end
    end
  end

  // unload: raise scan_en, restart, and shift the captured state out behind a new pattern
  scan_en = 1'b1;
  #(STOPPED);
  for (int n = 0; n <= UNLOAD_SHIFTS; n++) begin
    for (int c = 0; c < CHAINS; c++) begin
      logic expected;
      if (n < CHAIN_LENGTH[c]) begin
        expected = captured[CHAIN_START[c] + CHAIN_LENGTH[c] - 1 - n] ^ parity(n);
      end else begin
        expected = unload_pattern[n - CHAIN_LENGTH[c]][c] ^ parity(CHAIN_LENGTH[c]);
      end
      if (scan_out[c] !== expected) begin
        if (unload_errors[c] < REPORTED) begin
          $display("UNLOAD_MISMATCH chain %0d shift %0d scan_out %b expected %b", c, n, scan_out[c], expected);
        end
        unload_errors[c]++;
      end
    end
    if (n < UNLOAD_SHIFTS) begin
      shift(unload_pattern[n]);
    end
  end

  for (int c = 0; c < CHAINS; c++) begin
    $display("CHAIN %0d length %0d measured %0d load_errors %0d order_errors %0d unload_errors %0d",
             c, CHAIN_LENGTH[c], measured[c], load_errors[c], order_errors[c], unload_errors[c]);
  end
  for (int phase = 0; phase < PHASES; phase++) begin
    $display("PHASE %0d clocked %0d", phase, clocked_per_phase[phase]);
  end
  $display("CAPTURE flops %0d clocked %0d changed %0d held %0d unknown_clock %0d double_clocked %0d capture_errors %0d held_errors %0d phase_errors %0d",
           FLOPS, clocked, changed, held, unknown_clock, double_clocked, capture_errors, held_errors, phase_errors);
  $display("SHIFT_DONE time_ns %0.1f", $realtime);
  $finish;
end
