module pa_tile_write_buffer #(
  parameter int TILE_BANKS = 4,
  parameter int LANES = 2,
  parameter int LANE_BITS = 1,
  parameter int DEPTH = 12
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic [LANES-1:0][9:0]                   search_tile,
  output logic [LANES-1:0]                        search_hit,
  input  logic [LANES-1:0]                        search_take,
  output logic [LANES-1:0][61:0]                  held_state,

  input  logic [LANES-1:0]                        write_enable,
  input  logic [LANES-1:0][9:0]                   write_tile,
  input  logic [LANES-1:0][61:0]                  write_state,
  input  logic [LANES-1:0][$clog2(TILE_BANKS)-1:0] write_bank,
  input  logic [LANES-1:0][7:0]                   write_address,
  input  logic [LANES-1:0]                        write_allocate,
  input  logic [LANES-1:0][LANE_BITS-1:0]         write_root,
  input  logic [LANES-1:0]                        write_protect,

  input  logic [TILE_BANKS-1:0]                   bank_read,
  input  logic [TILE_BANKS-1:0]                   bank_read_likely,
  output logic [TILE_BANKS-1:0]                   retire_valid,
  output logic [TILE_BANKS-1:0][7:0]              retire_address,
  output logic [TILE_BANKS-1:0][61:0]             retire_state,

  output logic [$clog2(DEPTH+1)-1:0]              count,
  output logic                                    empty
);

  localparam int BANK_BITS = $clog2(TILE_BANKS);

  logic [DEPTH-1:0]                entry_valid;
  logic [DEPTH-1:0]                entry_busy;
  logic [DEPTH-1:0][9:0]           entry_tile;
  logic [DEPTH-1:0][61:0]          entry_state;
  logic [DEPTH-1:0][BANK_BITS-1:0] entry_bank;
  logic [DEPTH-1:0][7:0]           entry_address;
  logic [DEPTH-1:0]                entry_clock;

  // search from the issue stage; the state is read a cycle later, when no write can have changed the entry
  logic [LANES-1:0][DEPTH-1:0] search_match;
  logic [LANES-1:0][DEPTH-1:0] held_match;
  logic [DEPTH-1:0]            taken;

  always_comb begin
    taken = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        search_match[lane][entry] = entry_valid[entry] && entry_tile[entry] == search_tile[lane];
      end
      search_hit[lane] = search_match[lane] != '0;
      if (search_take[lane]) begin
        taken = taken | search_match[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    held_match <= search_match;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      held_state[lane] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (held_match[lane][entry]) begin
          held_state[lane] = held_state[lane] | entry_state[entry];
        end
      end
    end
  end

  // allocation for lanes that start a new entry
  logic [LANES-1:0][DEPTH-1:0] allocation;

  always_comb begin
    logic [DEPTH-1:0] claimed;
    claimed = entry_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      logic found;
      found = 1'b0;
      allocation[lane] = '0;
      if (write_allocate[lane] && 32'(write_root[lane]) == lane) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          if (!found && !claimed[entry]) begin
            found = 1'b1;
            allocation[lane][entry] = 1'b1;
            claimed[entry] = 1'b1;
          end
        end
      end
    end
  end

  // writes from the unit stage
  logic [DEPTH-1:0]                write_mask;
  logic [DEPTH-1:0]                protect_mask;
  logic [DEPTH-1:0][9:0]           write_tile_next;
  logic [DEPTH-1:0][61:0]          write_state_next;
  logic [DEPTH-1:0][BANK_BITS-1:0] write_bank_next;
  logic [DEPTH-1:0][7:0]           write_address_next;

  always_comb begin
    write_mask = '0;
    protect_mask = '0;
    write_tile_next = '0;
    write_state_next = '0;
    write_bank_next = '0;
    write_address_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [DEPTH-1:0] target;
      for (int entry = 0; entry < DEPTH; entry++) begin
        target[entry] = entry_valid[entry] && entry_tile[entry] == write_tile[lane];
      end
      if (write_allocate[lane]) begin
        target = allocation[write_root[lane]];
      end
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (write_enable[lane] && target[entry]) begin
          write_mask[entry] = 1'b1;
          protect_mask[entry] = protect_mask[entry] | write_protect[lane];
          write_tile_next[entry] = write_tile[lane];
          write_state_next[entry] = write_state[lane];
          write_bank_next[entry] = write_bank[lane];
          write_address_next[entry] = write_address[lane];
        end
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    pa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_mask[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    logic [9:0]           tile_held;
    logic [61:0]          state_held;
    logic [BANK_BITS-1:0] bank_held;
    logic [7:0]           address_held;

    always_ff @(posedge entry_clock[entry]) begin
      tile_held <= write_tile_next[entry];
      state_held <= write_state_next[entry];
      bank_held <= write_bank_next[entry];
      address_held <= write_address_next[entry];
    end

    assign entry_tile[entry] = tile_held;
    assign entry_state[entry] = state_held;
    assign entry_bank[entry] = bank_held;
    assign entry_address[entry] = address_held;
  end

  // retirement: port p writes to the banks b with b mod LANES = p, one entry a cycle, chosen from the
  // registers; banks that the issue stage will likely read come last, never excluded, because a stalled
  // issue would otherwise wait forever, and an entry whose bank is read after all waits
  logic [LANES-1:0]                port_found;
  logic [LANES-1:0][DEPTH-1:0]     port_pick;
  logic [LANES-1:0][BANK_BITS-1:0] port_bank;
  logic [LANES-1:0][7:0]           port_address;
  logic [LANES-1:0][61:0]          port_state;
  logic [DEPTH-1:0]                retired;

  always_comb begin
    for (int port = 0; port < LANES; port++) begin
      port_found[port] = 1'b0;
      port_pick[port] = '0;
      port_bank[port] = '0;
      for (int pass = 0; pass < 2; pass++) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          if (!port_found[port] && entry_valid[entry] && !entry_busy[entry]
              && 32'(entry_bank[entry]) % LANES == port
              && (pass == 1 || !bank_read_likely[entry_bank[entry]])) begin
            port_found[port] = 1'b1;
            port_pick[port][entry] = 1'b1;
            port_bank[port] = entry_bank[entry];
          end
        end
      end
      port_address[port] = '0;
      port_state[port] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (port_pick[port][entry]) begin
          port_address[port] = port_address[port] | entry_address[entry];
          port_state[port] = port_state[port] | entry_state[entry];
        end
      end
    end
  end

  always_comb begin
    retired = '0;
    for (int bank = 0; bank < TILE_BANKS; bank++) begin
      retire_valid[bank] = port_found[bank % LANES] && 32'(port_bank[bank % LANES]) == bank && !bank_read[bank];
      retire_address[bank] = port_address[bank % LANES];
      retire_state[bank] = port_state[bank % LANES];
      if (retire_valid[bank]) begin
        retired = retired | port_pick[bank % LANES];
      end
    end
  end

  // an entry retired while an update still refers to it stays valid, so the update finds it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_busy <= '0;
    end else begin
      entry_valid <= write_mask | (entry_valid & ~(retired & ~taken));
      entry_busy <= taken | (write_mask & protect_mask);
    end
  end

  always_comb begin
    count = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      count = count + ($clog2(DEPTH+1))'(entry_valid[entry]);
    end
  end

  assign empty = entry_valid == '0;

endmodule
