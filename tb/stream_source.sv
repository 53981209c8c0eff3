`timescale 1ns/1ps

module stream_source #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16384
) (
  input  logic             clk,
  input  real              drive_delay,
  input  logic [63:0]      cycle,
  input  logic             enable,
  input  int               gap_percent,
  output logic             valid,
  input  logic             ready,
  output logic [WIDTH-1:0] data,
  output int               accepted,
  output int               total,
  output logic [63:0]      last_accept_cycle
);

  logic [WIDTH-1:0] words [DEPTH];
  logic [63:0] accept_cycle [DEPTH];
  int errors = 0;

  // the bench may hold the stream back at a word of its choice
  int limit = DEPTH;

  // the first block_lines words of the file may be sent block_copies times before the rest
  int block_lines = 0;
  int block_copies = 1;

  initial begin
    valid = 1'b0;
    data = '0;
    accepted = 0;
    total = 0;
    last_accept_cycle = '0;
  end

  task automatic load(input string path, input int lines);
    int descriptor;
    if (lines < 0 || lines > DEPTH) begin
      $display("BENCH FAIL %m: %s has %0d lines, the bench holds %0d", path, lines, DEPTH);
      errors++;
      lines = 0;
    end
    if (lines > 0) begin
      descriptor = $fopen(path, "r");
      if (descriptor == 0) begin
        $display("BENCH FAIL %m: cannot read %s", path);
        errors++;
        lines = 0;
      end else begin
        $fclose(descriptor);
        $readmemh(path, words, 0, lines - 1);
      end
    end
    total = lines;
    accepted = 0;
    limit = DEPTH;
    block_lines = 0;
    block_copies = 1;
  endtask

  task automatic repeat_block(input int lines, input int copies);
    if (lines < 1 || lines > total || copies < 1) begin
      $display("BENCH FAIL %m: a block of %0d of %0d lines cannot be repeated %0d times", lines, total, copies);
      errors++;
      return;
    end
    block_lines = lines;
    block_copies = copies;
    total = total + lines * (copies - 1);
    limit = total;
  endtask

  function automatic int line_of(input int word);
    if (word < block_lines * block_copies) begin
      return word % block_lines;
    end
    return word - block_lines * (block_copies - 1);
  endfunction

  // the first word with the given bit set (for a vertex stream, a batch's last vertex), or -1
  function automatic int first_flagged(input int flag_bit);
    for (int word = 0; word < total; word++) begin
      if (words[line_of(word)][flag_bit]) begin
        return word;
      end
    end
    return -1;
  endfunction

  // ready is sampled at the edge and the outputs change drive_delay after it. The word in
  // flight is dropped only when the bench abandons the stream.
  always @(posedge clk) begin
    bit transfer;
    transfer = valid && ready;
    if (transfer) begin
      if (accepted < DEPTH) begin
        accept_cycle[accepted] = cycle;
      end
      last_accept_cycle = cycle;
      accepted = accepted + 1;
    end

    if (!enable || accepted >= total || accepted >= limit) begin
      valid <= #(drive_delay) 1'b0;
    end else if (valid && !transfer) begin
      valid <= #(drive_delay) 1'b1;
    end else if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      valid <= #(drive_delay) 1'b0;
    end else begin
      valid <= #(drive_delay) 1'b1;
      data <= #(drive_delay) words[line_of(accepted)];
    end
  end

endmodule
