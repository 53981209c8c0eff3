module pa_merge_fifo #(
  parameter int WIDTH = 139,
  parameter int FLAG_WIDTH = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [WIDTH-1:0]      in_data,

  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_data,
  output logic [FLAG_WIDTH-1:0] out_flags,
  input  logic                  out_pop
);

  logic [WIDTH-1:0] entry [4];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [1:0]       second_pointer;
  logic [2:0]       count;
  logic [2:0]       count_kept;
  logic [2:0]       count_popped;
  logic             ready_delay1;
  logic             ready_delay2;
  logic [2:0]       committed;

  // entries plus grants that may still deliver a word
  assign committed = count + {2'b00, ready_delay2} + {2'b00, ready_delay1} + {2'b00, in_ready};

  // both outcomes of the late pop are formed ahead of it
  assign count_kept     = count + {2'b00, in_valid};
  assign count_popped   = count_kept - 3'd1;
  assign second_pointer = read_pointer + 2'd1;

  // a word may arrive two cycles after each grant, so ready is granted only while
  // every word already granted still finds a free entry; committed never exceeds four
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      out_valid     <= 1'b0;
      in_ready      <= 1'b0;
      ready_delay1  <= 1'b0;
      ready_delay2  <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (out_pop) begin
        read_pointer <= second_pointer;
      end
      count        <= out_pop ? count_popped : count_kept;
      out_valid    <= out_pop ? count_popped != 3'd0 : count_kept != 3'd0;
      in_ready     <= out_pop || committed != 3'd4;
      ready_delay1 <= in_ready;
      ready_delay2 <= ready_delay1;
    end
  end

  // low bits of the head word, kept in a register for the reader's decisions
  always_ff @(posedge clk) begin
    if (out_pop) begin
      out_flags <= count == 3'd1 ? in_data[FLAG_WIDTH-1:0] : entry[second_pointer][FLAG_WIDTH-1:0];
    end else if (count == 3'd0) begin
      out_flags <= in_data[FLAG_WIDTH-1:0];
    end
  end

  // storage, one gated clock per entry
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    pa_clock_gate u_entry_clock_gate (
      .clk         (clk),
      .enable      (in_valid && write_pointer == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_data;
    end

    assign entry[index] = stored;
  end

  assign out_data = entry[read_pointer];

endmodule
