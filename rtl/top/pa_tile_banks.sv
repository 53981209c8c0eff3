module pa_tile_banks #(
  parameter int TILE_BANKS = 4,
  parameter int LANES = 2
) (
  input  logic                                     clk,

  input  logic [LANES-1:0]                         read_request,
  input  logic [LANES-1:0][$clog2(TILE_BANKS)-1:0] read_bank,
  input  logic [LANES-1:0][7:0]                    read_address,

  input  logic                                     table_access,
  input  logic                                     table_all,
  input  logic [$clog2(TILE_BANKS)-1:0]            table_bank,
  input  logic [7:0]                               table_address,

  input  logic [TILE_BANKS-1:0]                    retire_valid,
  input  logic [TILE_BANKS-1:0][7:0]               retire_address,
  input  logic [TILE_BANKS-1:0][61:0]              retire_state,

  output logic [TILE_BANKS-1:0]                    bank_busy,
  output logic [TILE_BANKS-1:0][63:0]              bank_data
);

  logic [TILE_BANKS-1:0]      lane_read;
  logic [TILE_BANKS-1:0]      table_here;
  logic [TILE_BANKS-1:0][7:0] lane_address;

  always_comb begin
    for (int bank = 0; bank < TILE_BANKS; bank++) begin
      lane_read[bank] = 1'b0;
      lane_address[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (read_request[lane] && 32'(read_bank[lane]) == bank) begin
          lane_read[bank] = 1'b1;
          lane_address[bank] = read_address[lane];
        end
      end
      table_here[bank] = table_access && (table_all || 32'(table_bank) == bank);
      bank_busy[bank] = lane_read[bank] || table_here[bank];
    end
  end

  // a table access reads the old state and clears it in the same cycle
  for (genvar bank = 0; bank < TILE_BANKS; bank++) begin : g_bank
    logic [7:0] address;

    always_comb begin
      if (lane_read[bank]) begin
        address = lane_address[bank];
      end else if (table_here[bank]) begin
        address = table_address;
      end else begin
        address = retire_address[bank];
      end
    end

    pa_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (bank_busy[bank] || retire_valid[bank]),
      .we    (table_here[bank] || retire_valid[bank]),
      .addr  (address),
      .wdata ({2'b00, table_here[bank] ? 62'd0 : retire_state[bank]}),
      .rdata (bank_data[bank])
    );
  end

endmodule
