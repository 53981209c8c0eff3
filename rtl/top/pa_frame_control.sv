module pa_frame_control (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       power_on_reset_n,

  output logic       core_reset_n,
  output logic [3:0] slice_reset_n,
  output logic       axi_reset_request,
  input  logic       axi_reset_done,
  output logic       axi_hard_reset,

  input  logic [3:0] vertex_accepted,
  input  logic       flush_request,
  input  logic [3:0] slice_idle,
  input  logic       merge_idle,
  input  logic       merge_stopped,
  input  logic       intake_idle,
  input  logic       binner_idle,
  output logic       dump_start,
  input  logic       dump_done,
  output logic       frame_end,
  input  logic       output_drained,
  output logic       frame_restart,
  output logic       flush_done,
  output logic       flushing,
  output logic       busy
);

  // reset sequencing; on rst_n the core is held in reset at once, and only the
  // axi master keeps running until its accepted bursts and responses are done
  always_ff @(posedge clk) begin
    if (!power_on_reset_n) begin
      core_reset_n      <= 1'b0;
      axi_reset_request <= 1'b0;
      axi_hard_reset    <= 1'b1;
    end else begin
      axi_hard_reset <= 1'b0;
      if (!reset_n) begin
        core_reset_n      <= 1'b0;
        axi_reset_request <= 1'b1;
      end else if (!axi_reset_request || axi_reset_done) begin
        core_reset_n      <= 1'b1;
        axi_reset_request <= 1'b0;
      end
    end
  end

  // reset copies placed beside each slice
  always_ff @(posedge clk) begin
    slice_reset_n <= {4{core_reset_n}};
  end

  // flush sequence
  typedef enum logic [1:0] {
    Idle,
    WaitIdle,
    WaitDump,
    WaitDrain
  } flush_state_t;

  flush_state_t state;
  logic         quiet;
  logic [1:0]   quiet_cycles;
  logic         settled;

  // after a full flag the slices may keep primitives that will never be taken
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      quiet <= 1'b0;
    end else begin
      quiet <= (merge_stopped || slice_idle == 4'b1111) && merge_idle && intake_idle && binner_idle;
    end
  end

  // the idle flags are required for four cycles in a row, since a word on its
  // way from a slice port register into a top buffer shows in neither for a cycle
  assign settled = quiet && quiet_cycles == 2'd3;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      quiet_cycles <= 2'd0;
    end else if (state != WaitIdle || !quiet) begin
      quiet_cycles <= 2'd0;
    end else if (!settled) begin
      quiet_cycles <= quiet_cycles + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      state         <= Idle;
      dump_start    <= 1'b0;
      frame_end     <= 1'b0;
      frame_restart <= 1'b0;
      flush_done    <= 1'b0;
    end else begin
      dump_start    <= 1'b0;
      frame_end     <= 1'b0;
      frame_restart <= 1'b0;
      flush_done    <= 1'b0;
      case (state)
        Idle: begin
          if (flush_request) begin
            state <= WaitIdle;
          end
        end
        WaitIdle: begin
          if (settled) begin
            dump_start <= 1'b1;
            state      <= WaitDump;
          end
        end
        WaitDump: begin
          if (dump_done) begin
            frame_end <= 1'b1;
            state     <= WaitDrain;
          end
        end
        WaitDrain: begin
          if (output_drained) begin
            frame_restart <= 1'b1;
            flush_done    <= 1'b1;
            state         <= Idle;
          end
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  assign flushing = state != Idle;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      busy <= 1'b0;
    end else if (vertex_accepted != 4'b0000) begin
      busy <= 1'b1;
    end else if (frame_restart) begin
      busy <= 1'b0;
    end
  end

endmodule
