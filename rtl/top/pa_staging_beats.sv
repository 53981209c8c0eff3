module pa_staging_beats (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         read_valid,
  input  logic         read_macro,
  input  logic [3:0]   read_end,
  input  logic [127:0] macro0_data,
  input  logic [127:0] macro1_data,
  output logic         read_credit,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic [15:0]  beat_strobe,

  output logic         empty
);

  // a read holds a slot from its issue until its beat leaves, so four slots
  // keep one beat a cycle through the register, the macro and this queue
  localparam int Depth = 4;

  logic              flight_valid;
  logic              flight_macro;
  logic [3:0]        flight_end;

  logic [127:0]      entry_data [Depth];
  logic [3:0]        entry_end [Depth];
  logic [1:0]        head;
  logic [1:0]        tail;
  logic [2:0]        count;
  logic              push;
  logic              pop;
  logic [Depth-1:0]  entry_load;
  logic [Depth-1:0]  entry_clk;
  logic [3:0]        head_end;

  // reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    flight_macro <= read_macro;
    flight_end   <= read_end;
  end

  assign push = flight_valid;
  assign pop  = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= 2'd0;
      tail  <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      case ({push, pop})
        2'b10:   count <= count + 3'd1;
        2'b01:   count <= count - 3'd1;
        default: count <= count;
      endcase
    end
  end

  for (genvar e = 0; e < Depth; e++) begin : g_entry
    assign entry_load[e] = push && tail == 2'(e);

    pa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [127:0] data;
    logic [3:0]   line_end;

    always_ff @(posedge entry_clk[e]) begin
      data   <= flight_macro ? macro1_data : macro0_data;
      line_end <= flight_end;
    end

    assign entry_data[e]   = data;
    assign entry_end[e]    = line_end;
  end

  assign read_credit = 3'(read_valid) + 3'(flight_valid) + count < 3'(Depth);

  assign beat_valid = count != 3'd0;
  assign beat_data  = entry_data[head];
  assign head_end   = entry_end[head];

  // a line may end early: bytes from head_end on are not written, and zero
  // stands for a whole line
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      beat_strobe[i] = head_end == 4'd0 || 4'(i) < head_end;
    end
  end

  assign empty = !read_valid && !flight_valid && count == 3'd0;

endmodule
