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
  output logic       busy,
  output logic [31:0] frame_cycles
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

  // busy cycles of the frame. The count restarts in the first busy cycle, which
  // counts as one and reads as zero, so that it starts from busy alone and not
  // from the slices' handshakes at the far edge. The flush of a frame without
  // vertices clears it.
  logic        busy_before;
  logic        first_busy;
  logic        counting;
  logic [31:0] cycle_count;
  logic [3:0]  byte_full;
  logic [3:0]  byte_carry;
  logic [31:0] count_next;
  logic [3:0]  full_next;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      busy_before <= 1'b0;
    end else begin
      busy_before <= busy;
    end
  end

  assign first_busy = busy && !busy_before;

  // each byte's all-ones flag is kept in a register beside the count, so that
  // the carries into the upper bytes and the saturation come from flags and
  // not through the bytes below
  assign counting   = busy && !first_busy && byte_full != 4'b1111;
  assign byte_carry = {&byte_full[2:0], &byte_full[1:0], byte_full[0], 1'b1};

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      count_next[8 * index +: 8] = cycle_count[8 * index +: 8] + {7'd0, byte_carry[index]};
      full_next[index] = byte_carry[index] ? cycle_count[8 * index +: 8] == 8'hFE : byte_full[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      cycle_count <= 32'd0;
      byte_full   <= 4'd0;
    end else if (first_busy) begin
      cycle_count <= 32'd1;
      byte_full   <= 4'd0;
    end else if (counting) begin
      cycle_count <= count_next;
      byte_full   <= full_next;
    end else if (!busy && frame_restart) begin
      cycle_count <= 32'd0;
      byte_full   <= 4'd0;
    end
  end

  assign frame_cycles = first_busy ? 32'd0 : cycle_count;

endmodule
