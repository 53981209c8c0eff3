module pa_tile_dump #(
  parameter int TILE_BANKS = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,

  output logic                            cleared,
  input  logic                            dump_start,
  output logic                            active,

  output logic                            access,
  output logic                            access_all,
  output logic [$clog2(TILE_BANKS)-1:0]   access_bank,
  output logic [7:0]                      access_address,
  input  logic [TILE_BANKS-1:0][63:0]     bank_data,

  output logic                            tile_valid,
  input  logic                            tile_ready,
  output logic [9:0]                      tile_index,
  output logic [63:0]                     tile_data,
  output logic                            dump_done
);

  localparam int BANK_BITS = $clog2(TILE_BANKS);

  logic [8:0]           clear_index;
  logic                 dumping;
  logic [10:0]          next_tile;
  logic                 flight_valid;
  logic [9:0]           flight_tile;
  logic [BANK_BITS-1:0] flight_bank;
  logic [BANK_BITS-1:0] tile_bank;
  logic [7:0]           tile_address;
  logic                 issue;
  logic                 move;
  logic                 last_taken;

  pa_tile_bank_map #(
    .TILE_BANKS (TILE_BANKS)
  ) u_map (
    .tile    (next_tile[9:0]),
    .bank    (tile_bank),
    .address (tile_address)
  );

  // every access reads the old state and writes zero in one read-before-write cycle
  assign move = flight_valid && (!tile_valid || tile_ready);
  assign issue = dumping && !next_tile[10] && (!flight_valid || move);
  assign last_taken = tile_valid && tile_ready && tile_index == 10'd1023;

  assign access = !cleared || issue;
  assign access_all = !cleared;
  assign access_bank = tile_bank;
  assign access_address = cleared ? tile_address : clear_index[7:0];

  // clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_index <= '0;
      cleared <= 1'b0;
    end else if (!cleared) begin
      clear_index <= clear_index + 9'd1;
      cleared <= clear_index == 9'd255;
    end
  end

  // dump
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dumping <= 1'b0;
      next_tile <= '0;
      flight_valid <= 1'b0;
      tile_valid <= 1'b0;
      dump_done <= 1'b0;
    end else begin
      dump_done <= last_taken;
      if (dump_start) begin
        dumping <= 1'b1;
        next_tile <= '0;
      end else if (last_taken) begin
        dumping <= 1'b0;
      end else if (issue) begin
        next_tile <= next_tile + 11'd1;
      end
      if (issue) begin
        flight_valid <= 1'b1;
      end else if (move) begin
        flight_valid <= 1'b0;
      end
      if (move) begin
        tile_valid <= 1'b1;
      end else if (tile_ready) begin
        tile_valid <= 1'b0;
      end
    end
  end

  // the state waits in the bank's read register until the output register takes it
  always_ff @(posedge clk) begin
    if (issue) begin
      flight_tile <= next_tile[9:0];
      flight_bank <= tile_bank;
    end
    if (move) begin
      tile_index <= flight_tile;
      for (int bank = 0; bank < TILE_BANKS; bank++) begin
        if (32'(flight_bank) == bank) begin
          tile_data <= bank_data[bank];
        end
      end
    end
  end

  assign active = !cleared || dumping;

endmodule
