`timescale 1ns/1ps

module grant_sink #(
  parameter int    WIDTH = 160,
  parameter int    DEPTH = 16384,
  parameter string NAME = "prim"
) (
  input  logic             clk,
  input  real              drive_delay,
  input  logic [63:0]      cycle,
  input  logic             checking,
  input  int               ready_mode,
  input  int               ready_percent,
  input  logic             valid,
  output logic             ready,
  input  logic [WIDTH-1:0] data,
  output int               received,
  output int               total
);

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_WAITS = 2;

  logic [WIDTH-1:0] expected [DEPTH];
  logic [63:0] receive_cycle [DEPTH];
  logic ready_one_ago = 1'b0;
  logic ready_two_ago = 1'b0;
  logic [63:0] last_low_cycle = '0;
  int phase_left = 0;
  int errors = 0;
  int extra = 0;

  initial begin
    ready = 1'b0;
    received = 0;
    total = 0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL %s port at cycle %0d: %s", NAME, cycle, message);
    end
  endfunction

  task automatic load(input string path, input int lines);
    int descriptor;
    if (lines < 0 || lines > DEPTH) begin
      fail($sformatf("%s has %0d lines, the bench holds %0d", path, lines, DEPTH));
      lines = 0;
    end
    if (lines > 0) begin
      descriptor = $fopen(path, "r");
      if (descriptor == 0) begin
        fail($sformatf("cannot read %s", path));
        lines = 0;
      end else begin
        $fclose(descriptor);
        $readmemh(path, expected, 0, lines - 1);
      end
    end
    total = lines;
    received = 0;
  endtask

  // valid and data are sampled at the edge, ready changes drive_delay after it
  always @(posedge clk) begin
    logic next_ready;
    if (checking) begin
      if (valid && !ready_two_ago) begin
        fail("valid without a grant two cycles earlier");
      end
      if (valid) begin
        if (received >= total) begin
          extra++;
          fail($sformatf("word beyond the %0d expected: %h", total, data));
        end else begin
          if (data !== expected[received]) begin
            fail($sformatf("word %0d is %h, expected %h", received, data, expected[received]));
          end
          receive_cycle[received] = cycle;
          received = received + 1;
        end
      end
    end
    if (!ready) begin
      last_low_cycle = cycle;
    end
    ready_two_ago <= ready_one_ago;
    ready_one_ago <= ready;

    case (ready_mode)
      READY_RANDOM: begin
        next_ready = $urandom_range(99) < ready_percent;
      end
      READY_WAITS: begin
        if (phase_left == 0) begin
          next_ready = !ready;
          phase_left = next_ready ? $urandom_range(240, 60) : $urandom_range(400, 100);
        end else begin
          next_ready = ready;
          phase_left--;
        end
      end
      default: begin
        next_ready = 1'b1;
      end
    endcase
    ready <= #(drive_delay) next_ready;
  end

endmodule
