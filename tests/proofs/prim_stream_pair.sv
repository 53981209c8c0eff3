// Proof model for the primitive record stream (rtl/top/pa_stream_primitive.sv): the stream and a
// changed copy of it (pa_stream_primitive_mutant, which prove.py writes from the RTL with one change)
// take the same records, and must send the same lines, with the same bytes wherever the line's
// strobes are set: every byte of a line that a record completes, and bytes 0 to line_end - 1 of a line
// sent by the frame's flush. The interface specification makes the other bytes don't care.
//
// What the rest of the block guarantees is built in here rather than left free:
// * records carry the primitive numbers 0, 1, 2 and so on of the frame (mod 16), from 0 after a reset
//   and after each frame's restart, since the merge numbers every primitive that is not null in order
//   and the records reach the stream in order through a skid buffer;
// * no record follows the flush's write of a partial line until the restart, since the flush starts
//   only after the merge and the binner have been idle for four cycles and the tile table has been
//   written, and the skid buffer in front of the stream sends the records it holds without a gap.

module prim_stream_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        record_offered,
  input  logic [23:0] record_data,
  input  logic        flush,
  input  logic        restart,
  input  logic        line_grant,
  output logic        bad
);

  logic [3:0]   number;
  logic         flushed;
  logic         record_valid;
  logic         ready_a;
  logic         ready_b;
  logic         valid_a;
  logic         valid_b;
  logic         empty_a;
  logic         empty_b;
  logic [127:0] data_a;
  logic [127:0] data_b;
  logic [3:0]   end_a;
  logic [3:0]   end_b;
  logic [127:0] strobed;

  assign record_valid = record_offered && !flushed;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      number <= 4'd0;
      flushed <= 1'b0;
    end else begin
      if (record_valid && ready_a) begin
        number <= number + 4'd1;
      end
      if (flush && !record_valid && valid_a && line_grant) begin
        flushed <= 1'b1;
      end
    end
  end

  pa_stream_primitive u_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .record_valid  (record_valid),
    .record_ready  (ready_a),
    .record_number (number),
    .record_data   (record_data),
    .flush         (flush),
    .restart       (restart),
    .line_valid    (valid_a),
    .line_data     (data_a),
    .line_end      (end_a),
    .line_grant    (line_grant),
    .empty         (empty_a)
  );

  pa_stream_primitive_mutant u_changed (
    .clk           (clk),
    .rst_n         (rst_n),
    .record_valid  (record_valid),
    .record_ready  (ready_b),
    .record_number (number),
    .record_data   (record_data),
    .flush         (flush),
    .restart       (restart),
    .line_valid    (valid_b),
    .line_data     (data_b),
    .line_end      (end_b),
    .line_grant    (line_grant),
    .empty         (empty_b)
  );

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      strobed[8*i +: 8] = (record_valid || 4'(i) < end_a) ? 8'hFF : 8'h00;
    end
  end

  assign bad = ready_a != ready_b || valid_a != valid_b || end_a != end_b || empty_a != empty_b
               || (valid_a && line_grant && ((data_a ^ data_b) & strobed) != '0);

endmodule
