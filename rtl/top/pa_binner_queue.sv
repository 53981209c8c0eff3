module pa_binner_queue #(
  parameter int LANES = 2,
  parameter int DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   write,
  input  logic [3:0]             write_keep,
  input  logic [3:0][9:0]        write_tile,
  input  logic [19:0]            write_number,
  output logic                   room,

  output logic [LANES-1:0][9:0]  read_tile,
  output logic [LANES-1:0][19:0] read_number,
  output logic [LANES-1:0]       read_valid,
  input  logic [$clog2(LANES+1)-1:0] pop,

  output logic                   empty
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][9:0]  entry_tile;
  logic [DEPTH-1:0][19:0] entry_number;
  logic [DEPTH-1:0]       entry_clock;
  logic [DEPTH-1:0]       entry_enable;
  logic [DEPTH-1:0][9:0]  entry_next;
  logic [INDEX_BITS-1:0]  head;
  logic [INDEX_BITS-1:0]  tail;
  logic [COUNT_BITS-1:0]  count;

  // slots from the walk are registered first, then packed
  logic            held_write;
  logic [3:0]      held_keep;
  logic [3:0][9:0] held_tile;
  logic [19:0]     held_number;
  logic [3:0][9:0] packed_tile;
  logic [2:0]      packed_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_write <= 1'b0;
    end else begin
      held_write <= write;
    end
    held_keep <= write_keep;
    held_tile <= write_tile;
    held_number <= write_number;
  end

  always_comb begin
    packed_tile = '0;
    packed_count = '0;
    for (int k = 0; k < 4; k++) begin
      if (held_keep[k]) begin
        packed_tile[packed_count[1:0]] = held_tile[k];
        packed_count = packed_count + 3'd1;
      end
    end
    if (!held_write) begin
      packed_count = '0;
    end
  end

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic [INDEX_BITS-1:0] distance;
      distance = INDEX_BITS'(entry) - tail;
      entry_enable[entry] = {{(32 - INDEX_BITS){1'b0}}, distance} < 32'(packed_count);
      entry_next[entry] = packed_tile[distance[1:0]];
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    pa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    logic [9:0]  tile_held;
    logic [19:0] number_held;

    always_ff @(posedge entry_clock[entry]) begin
      tile_held <= entry_next[entry];
      number_held <= held_number;
    end

    assign entry_tile[entry] = tile_held;
    assign entry_number[entry] = number_held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + INDEX_BITS'(pop);
      tail <= tail + INDEX_BITS'(packed_count);
      count <= count + COUNT_BITS'(packed_count) - COUNT_BITS'(pop);
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [INDEX_BITS-1:0] index;
      index = head + INDEX_BITS'(lane);
      read_tile[lane] = entry_tile[index];
      read_number[lane] = entry_number[index];
      read_valid[lane] = 32'(count) > lane;
    end
  end

  assign room = 32'(count) + 32'(packed_count) <= DEPTH - 4;
  assign empty = count == '0 && !held_write;

endmodule
