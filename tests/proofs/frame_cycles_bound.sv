// FRAME_CYCLES never wraps: once all ones it stays so until a core reset, a frame start or the flush
// of a frame without vertices clears it, and otherwise it only counts up by one while busy. Every input
// of the frame control is free. CHANGED = 1 takes the changed copy that prove.py writes.

module frame_cycles_bound #(
  parameter bit CHANGED = 1'b0
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       power_on_reset_n,
  input  logic       axi_reset_done,
  input  logic [3:0] vertex_accepted,
  input  logic       flush_request,
  input  logic [3:0] slice_idle,
  input  logic       merge_idle,
  input  logic       merge_stopped,
  input  logic       intake_idle,
  input  logic       binner_idle,
  input  logic       dump_done,
  input  logic       output_drained,
  output logic       bad
);

  logic        core_reset_n;
  logic [3:0]  slice_reset_n;
  logic        axi_reset_request;
  logic        axi_hard_reset;
  logic        dump_start;
  logic        frame_end;
  logic        frame_restart;
  logic        flush_done;
  logic        flushing;
  logic        busy;
  logic [31:0] frame_cycles;

  if (CHANGED) begin : control
    pa_frame_control_mutant u_frame_control (.*);
  end else begin : control
    pa_frame_control u_frame_control (.*);
  end

  // the step from the previous cycle
  logic        checked = 1'b0;
  logic        previous_cleared;
  logic        previous_busy;
  logic [31:0] previous_count;
  logic        counted;
  logic        wrapped;

  always_ff @(posedge clk) begin
    checked          <= 1'b1;
    previous_cleared <= !core_reset_n || (vertex_accepted != 4'b0000 && !busy) || (frame_restart && !busy);
    previous_busy    <= busy;
    previous_count   <= frame_cycles;
  end

  assign counted = {1'b0, frame_cycles} == {1'b0, previous_count} + 33'd1;
  assign wrapped = previous_count == 32'hFFFF_FFFF && frame_cycles != 32'hFFFF_FFFF;

  // the induction step needs the byte flags to follow the count, which holds from reset
  logic [31:0] count;
  logic [3:0]  bytes_full;

  assign count = control.u_frame_control.cycle_count;
  assign bytes_full = {&count[31:24], &count[23:16], &count[15:8], &count[7:0]};

  assign bad = bytes_full != control.u_frame_control.byte_full
               || (checked && !previous_cleared
                   && (wrapped || (frame_cycles != previous_count && !(previous_busy && counted))));

endmodule
