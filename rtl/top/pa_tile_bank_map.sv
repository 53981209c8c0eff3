module pa_tile_bank_map #(
  parameter int TILE_BANKS = 4
) (
  input  logic [9:0]                    tile,
  output logic [$clog2(TILE_BANKS)-1:0] bank,
  output logic [7:0]                    address
);

  localparam int BANK_BITS = $clog2(TILE_BANKS);
  localparam int ROW_WORDS = (32 + TILE_BANKS - 1) / TILE_BANKS;

  logic [5:0] diagonal;
  logic [7:0] row_base;
  logic [4:0] column_word;

  assign diagonal = {1'b0, tile[4:0]} + {1'b0, tile[9:5]};
  assign bank = BANK_BITS'(diagonal % 6'(TILE_BANKS));

  assign row_base = 8'(tile[9:5]) * 8'(ROW_WORDS);
  assign column_word = tile[4:0] / 5'(TILE_BANKS);
  assign address = row_base + 8'(column_word);

endmodule
