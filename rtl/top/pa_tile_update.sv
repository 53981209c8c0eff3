module pa_tile_update #(
  parameter int TILE_BANKS = 4,
  parameter int LANES = 2,
  parameter int LANE_BITS = 1,
  parameter int BUFFER_DEPTH = 12,
  parameter int OUTPUT_DEPTH = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic [LANES-1:0][9:0]                queue_tile,
  input  logic [LANES-1:0][19:0]               queue_number,
  input  logic [LANES-1:0]                     queue_valid,
  output logic [$clog2(LANES+1)-1:0]           queue_pop,

  output logic [LANES-1:0][9:0]                search_tile,
  input  logic [LANES-1:0]                     search_hit,
  output logic [LANES-1:0]                     search_take,
  input  logic [LANES-1:0][61:0]               held_state,
  input  logic [$clog2(BUFFER_DEPTH+1)-1:0]    buffer_count,

  output logic [LANES-1:0]                     write_enable,
  output logic [LANES-1:0][9:0]                write_tile,
  output logic [LANES-1:0][61:0]               write_state,
  output logic [LANES-1:0][$clog2(TILE_BANKS)-1:0] write_bank,
  output logic [LANES-1:0][7:0]                write_address,
  output logic [LANES-1:0]                     write_allocate,
  output logic [LANES-1:0][LANE_BITS-1:0]      write_root,
  output logic [LANES-1:0]                     write_protect,

  output logic [TILE_BANKS-1:0]                read_likely,
  output logic [LANES-1:0]                     read_request,
  output logic [LANES-1:0][$clog2(TILE_BANKS)-1:0] read_bank,
  output logic [LANES-1:0][7:0]                read_address,
  input  logic [TILE_BANKS-1:0][63:0]          bank_data,

  output logic [LANES-1:0]                     entry_valid,
  output logic [LANES-1:0]                     entry_long,
  output logic [LANES-1:0][47:0]               entry_data,
  input  logic                                 entry_ready,

  input  logic [26:0]                          bin_limit,
  input  logic                                 frame_restart,
  output logic [26:0]                          bin_units,
  output logic                                 bin_full,
  output logic                                 empty
);

  localparam int BANK_BITS = $clog2(TILE_BANKS);
  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam int OFFSET_BITS = $clog2(3 * LANES + 1);
  localparam int SHIFT_MAX = 6 * LANES - 3;
  localparam int SHIFT_BITS = $clog2(SHIFT_MAX + 1);
  localparam int OUTPUT_BITS = $clog2(OUTPUT_DEPTH + 1);
  localparam int BUFFER_BITS = $clog2(BUFFER_DEPTH + 1) + 1;

  typedef enum logic [2:0] {
    SOURCE_MEMORY,
    SOURCE_BUFFER,
    SOURCE_UNIT,
    SOURCE_READ,
    SOURCE_CHAIN
  } source_t;

  typedef enum logic [1:0] {
    LINK_KNOWN,
    LINK_FORWARD,
    LINK_CHAIN
  } link_t;

  // issue window
  logic [LANES-1:0]                window_valid;
  logic [LANES-1:0][9:0]           window_tile;
  logic [LANES-1:0][19:0]          window_number;
  logic [LANES-1:0][BANK_BITS-1:0] window_bank;
  logic [LANES-1:0][7:0]           window_address;

  // read stage
  logic [LANES-1:0]                read_valid;
  logic [LANES-1:0][9:0]           read_tile;
  logic [LANES-1:0][19:0]          read_number;
  logic [LANES-1:0][BANK_BITS-1:0] read_bank_held;
  logic [LANES-1:0][7:0]           read_address_held;
  source_t [LANES-1:0]             read_source;
  logic [LANES-1:0][LANE_BITS-1:0] read_lane;
  logic [LANES-1:0][LANE_BITS-1:0] read_root;
  logic [LANES-1:0][LANE_BITS-1:0] read_depth;
  logic [LANES-1:0]                read_reserve;
  logic [LANES-1:0][LANES-1:0]     read_same;

  // unit stage
  logic [LANES-1:0]                unit_valid;
  logic [LANES-1:0][9:0]           unit_tile;
  logic [LANES-1:0][BANK_BITS-1:0] unit_bank;
  logic [LANES-1:0][7:0]           unit_address;
  logic [LANES-1:0][19:0]          unit_number;
  logic [LANES-1:0][15:0]          unit_count;
  logic [LANES-1:0]                unit_fresh;
  logic [LANES-1:0][19:0]          unit_delta;
  logic [LANES-1:0]                unit_delta_short;
  logic [LANES-1:0][27:0]          unit_distance;
  logic [LANES-1:0][SHIFT_MAX:0]   unit_near;
  link_t [LANES-1:0]               unit_link;
  logic [LANES-1:0][LANE_BITS-1:0] unit_lane;
  logic [LANES-1:0][LANE_BITS-1:0] unit_root;
  logic [LANES-1:0]                unit_reserve;
  logic [LANES-1:0][LANES-1:0]     unit_same;

  // entry stage
  logic [LANES-1:0]                entry_written;
  logic [LANES-1:0][19:0]          entry_number;
  logic [LANES-1:0][15:0]          entry_count;
  logic [LANES-1:0][25:0]          entry_unit;
  logic [LANES-1:0][OFFSET_BITS-1:0] entry_remaining;
  logic [LANES-1:0]                entry_long_held;
  logic [LANES-1:0][47:0]          entry_data_held;

  logic [26:0]                     units;
  logic [OFFSET_BITS-1:0]          last_total;
  logic [27:0]                     headroom;
  logic                            full;
  logic [OUTPUT_BITS-1:0]          output_count;

  // queue head bank and address
  logic [LANES-1:0][BANK_BITS-1:0] queue_bank;
  logic [LANES-1:0][7:0]           queue_address;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue_map
    pa_tile_bank_map #(
      .TILE_BANKS (TILE_BANKS)
    ) u_map (
      .tile    (queue_tile[lane]),
      .bank    (queue_bank[lane]),
      .address (queue_address[lane])
    );
  end

  // sources of the newest state
  source_t [LANES-1:0]             source;
  logic [LANES-1:0][LANE_BITS-1:0] source_lane;
  logic [LANES-1:0][LANE_BITS-1:0] chain_root;
  logic [LANES-1:0][LANE_BITS-1:0] chain_depth;
  logic [LANES-1:0][LANES-1:0]     window_same;
  logic [LANES-1:0]                reserve;

  assign search_tile = window_tile;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic                 chained;
      logic                 read_hit;
      logic                 unit_hit;
      logic [LANE_BITS-1:0] chain_lane;
      logic [LANE_BITS-1:0] read_hit_lane;
      logic [LANE_BITS-1:0] unit_hit_lane;
      chained = 1'b0;
      chain_lane = '0;
      chain_root[k] = LANE_BITS'(k);
      chain_depth[k] = '0;
      window_same[k] = '0;
      for (int j = 0; j < k; j++) begin
        if (window_valid[j] && window_tile[j] == window_tile[k]) begin
          if (!chained) begin
            chain_root[k] = LANE_BITS'(j);
          end
          chained = 1'b1;
          chain_lane = LANE_BITS'(j);
          chain_depth[k] = chain_depth[k] + 1'b1;
          window_same[k][j] = 1'b1;
        end
      end
      read_hit = 1'b0;
      read_hit_lane = '0;
      unit_hit = 1'b0;
      unit_hit_lane = '0;
      for (int j = 0; j < LANES; j++) begin
        if (read_valid[j] && read_tile[j] == window_tile[k]) begin
          read_hit = 1'b1;
          read_hit_lane = LANE_BITS'(j);
        end
        if (unit_valid[j] && unit_tile[j] == window_tile[k]) begin
          unit_hit = 1'b1;
          unit_hit_lane = LANE_BITS'(j);
        end
      end
      if (chained) begin
        source[k] = SOURCE_CHAIN;
        source_lane[k] = chain_lane;
      end else if (read_hit) begin
        source[k] = SOURCE_READ;
        source_lane[k] = read_hit_lane;
      end else if (unit_hit) begin
        source[k] = SOURCE_UNIT;
        source_lane[k] = unit_hit_lane;
      end else if (search_hit[k]) begin
        source[k] = SOURCE_BUFFER;
        source_lane[k] = '0;
      end else begin
        source[k] = SOURCE_MEMORY;
        source_lane[k] = '0;
      end
      reserve[k] = source[k] == SOURCE_MEMORY;
    end
  end

  // issue: in order, stopping at a bank conflict, a full write-back buffer or missing output room
  logic [LANES-1:0]       issue;
  logic [COUNT_BITS-1:0]  issued;
  logic [BUFFER_BITS-1:0] buffer_used;
  logic                   output_room;

  always_comb begin
    logic [2:0] groups;
    groups = 3'(read_valid[0]) + 3'(unit_valid[0]) + 3'(entry_written[0]);
    // every group in flight may still need a place in the output fifo
    output_room = 32'(groups) + 32'(output_count) < OUTPUT_DEPTH;
  end

  always_comb begin
    logic                   running;
    logic [BUFFER_BITS-1:0] claimed;
    buffer_used = BUFFER_BITS'(buffer_count);
    for (int k = 0; k < LANES; k++) begin
      buffer_used = buffer_used + BUFFER_BITS'(read_valid[k] && read_reserve[k]) + BUFFER_BITS'(unit_valid[k] && unit_reserve[k]);
    end
    running = output_room;
    claimed = buffer_used;
    issued = '0;
    for (int k = 0; k < LANES; k++) begin
      logic conflict;
      conflict = 1'b0;
      for (int j = 0; j < k; j++) begin
        if (source[j] == SOURCE_MEMORY && source[k] == SOURCE_MEMORY && window_bank[j] == window_bank[k]) begin
          conflict = 1'b1;
        end
      end
      claimed = claimed + BUFFER_BITS'(reserve[k]);
      issue[k] = running && window_valid[k] && !conflict && 32'(claimed) <= BUFFER_DEPTH;
      running = issue[k];
      issued = issued + COUNT_BITS'(issue[k]);
    end
  end

  always_comb begin
    read_likely = '0;
    for (int k = 0; k < LANES; k++) begin
      if (window_valid[k]) begin
        read_likely[window_bank[k]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      read_request[k] = issue[k] && source[k] == SOURCE_MEMORY;
      read_bank[k] = window_bank[k];
      read_address[k] = window_address[k];
      search_take[k] = issue[k] && source[k] == SOURCE_BUFFER;
    end
  end

  // window refill
  logic [LANES-1:0]                window_valid_next;
  logic [LANES-1:0][9:0]           window_tile_next;
  logic [LANES-1:0][19:0]          window_number_next;
  logic [LANES-1:0][BANK_BITS-1:0] window_bank_next;
  logic [LANES-1:0][7:0]           window_address_next;

  always_comb begin
    logic [COUNT_BITS-1:0] held;
    held = '0;
    for (int k = 0; k < LANES; k++) begin
      held = held + COUNT_BITS'(window_valid[k]);
    end
    queue_pop = '0;
    for (int j = 0; j < LANES; j++) begin
      int position;
      position = j + 32'(issued);
      window_valid_next[j] = 1'b0;
      window_tile_next[j] = '0;
      window_number_next[j] = '0;
      window_bank_next[j] = '0;
      window_address_next[j] = '0;
      for (int k = 0; k < LANES; k++) begin
        if (position == k && k < 32'(held)) begin
          window_valid_next[j] = 1'b1;
          window_tile_next[j] = window_tile[k];
          window_number_next[j] = window_number[k];
          window_bank_next[j] = window_bank[k];
          window_address_next[j] = window_address[k];
        end
        if (position == k + 32'(held) && queue_valid[k]) begin
          window_valid_next[j] = 1'b1;
          window_tile_next[j] = queue_tile[k];
          window_number_next[j] = queue_number[k];
          window_bank_next[j] = queue_bank[k];
          window_address_next[j] = queue_address[k];
          queue_pop = queue_pop + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= '0;
    end else begin
      window_valid <= window_valid_next;
    end
    window_tile <= window_tile_next;
    window_number <= window_number_next;
    window_bank <= window_bank_next;
    window_address <= window_address_next;
  end

  // read stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= issue;
    end
    read_tile <= window_tile;
    read_number <= window_number;
    read_bank_held <= window_bank;
    read_address_held <= window_address;
    read_source <= source;
    read_lane <= source_lane;
    read_root <= chain_root;
    read_depth <= chain_depth;
    read_reserve <= reserve;
    read_same <= window_same;
  end

  // read stage: resolve count and last primitive, and measure the distance to the last entry
  logic [LANES-1:0][15:0] base_count;
  logic [LANES-1:0][19:0] base_prim;
  logic [LANES-1:0][25:0] base_entry;
  logic [LANES-1:0][15:0] count_next;
  logic [LANES-1:0]       fresh;
  logic [LANES-1:0][19:0] delta;
  logic [LANES-1:0]       delta_short;
  link_t [LANES-1:0]      link_mode;
  logic [LANES-1:0][27:0] distance;
  logic [LANES-1:0][SHIFT_MAX:0] near;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [61:0] state;
      logic [61:0] memory_state;
      memory_state = '0;
      for (int bank = 0; bank < TILE_BANKS; bank++) begin
        if (32'(read_bank_held[k]) == bank) begin
          memory_state = bank_data[bank][61:0];
        end
      end
      case (read_source[k])
        SOURCE_MEMORY: state = memory_state;
        SOURCE_BUFFER: state = held_state[k];
        SOURCE_UNIT:   state = {entry_count[read_lane[k]], entry_unit[read_lane[k]], entry_number[read_lane[k]]};
        SOURCE_READ:   state = {unit_count[read_lane[k]], 26'd0, unit_number[read_lane[k]]};
        default:       state = '0;
      endcase
      base_prim[k] = state[19:0];
      base_entry[k] = state[45:20];
      base_count[k] = state[61:46];
    end
    for (int k = 0; k < LANES; k++) begin
      logic [16:0] count_sum;
      logic [15:0] count_previous;
      logic [19:0] last_prim;
      count_sum = {1'b0, base_count[read_root[k]]} + 17'(read_depth[k]);
      if (read_source[k] == SOURCE_CHAIN) begin
        count_previous = count_sum[16] ? 16'hFFFF : count_sum[15:0];
        last_prim = read_number[read_lane[k]];
        link_mode[k] = LINK_CHAIN;
      end else begin
        count_previous = base_count[k];
        last_prim = base_prim[k];
        link_mode[k] = read_source[k] == SOURCE_READ ? LINK_FORWARD : LINK_KNOWN;
      end
      fresh[k] = count_previous == '0;
      count_next[k] = count_previous == 16'hFFFF ? count_previous : count_previous + 16'd1;
      delta[k] = read_number[k] - last_prim;
      delta_short[k] = delta[k] != '0 && delta[k][19:7] == '0;
    end
  end

  // the units of this cycle's unit stage and this lane's offset add at most SHIFT_MAX to the distance
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      distance[k] = {1'b0, units} - {2'b0, base_entry[k]};
      for (int shift = 0; shift <= SHIFT_MAX; shift++) begin
        logic [27:0] link_value;
        link_value = distance[k] + 28'(shift);
        near[k][shift] = link_value[27:8] == '0 && link_value[7:0] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_valid <= '0;
    end else begin
      unit_valid <= read_valid;
    end
    unit_tile <= read_tile;
    unit_bank <= read_bank_held;
    unit_address <= read_address_held;
    unit_number <= read_number;
    unit_count <= count_next;
    unit_fresh <= fresh;
    unit_delta <= delta;
    unit_delta_short <= delta_short;
    unit_distance <= distance;
    unit_near <= near;
    unit_link <= link_mode;
    unit_lane <= read_lane;
    unit_root <= read_root;
    unit_reserve <= read_reserve;
    unit_same <= read_same;
  end

  // unit stage: entry sizes and unit indices in stream order; a link to an entry of the last
  // cycle or of this one is at most a few units, so it always fits the short form
  logic [LANES-1:0]                  written;
  logic [LANES-1:0]                  short_form;
  logic [LANES-1:0][OFFSET_BITS-1:0] lane_offset;
  logic [OFFSET_BITS-1:0]            total;
  logic                              overflow;

  always_comb begin
    logic [OFFSET_BITS-1:0] offset;
    logic                   alive;
    offset = '0;
    alive = !full;
    overflow = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      logic [SHIFT_BITS-1:0]  shift;
      logic                   linked;
      logic [OFFSET_BITS-1:0] ending;
      logic                   fits;
      shift = SHIFT_BITS'(last_total) + SHIFT_BITS'(offset);
      linked = unit_link[k] != LINK_KNOWN;
      for (int value = 0; value <= SHIFT_MAX; value++) begin
        if (shift == SHIFT_BITS'(value) && unit_near[k][value]) begin
          linked = 1'b1;
        end
      end
      short_form[k] = unit_fresh[k] || (unit_delta_short[k] && linked);
      ending = offset + (short_form[k] ? OFFSET_BITS'(1) : OFFSET_BITS'(3));
      fits = !headroom[27] && (headroom[26:0] >= 27'(ending));
      written[k] = unit_valid[k] && alive && fits;
      overflow = overflow || (unit_valid[k] && alive && !fits);
      lane_offset[k] = offset;
      if (written[k]) begin
        offset = ending;
      end
      alive = written[k];
    end
    total = offset;
  end

  // entry fields
  logic [LANES-1:0][25:0] link;
  logic [LANES-1:0][26:0] unit_index;
  logic [LANES-1:0][47:0] data;
  logic [LANES-1:0]       superseded;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      case (unit_link[k])
        LINK_CHAIN:   link[k] = 26'(lane_offset[k] - lane_offset[unit_lane[k]]);
        LINK_FORWARD: link[k] = 26'(entry_remaining[unit_lane[k]]) + 26'(lane_offset[k]);
        default:      link[k] = 26'(unit_distance[k] + 28'(last_total) + 28'(lane_offset[k]));
      endcase
      unit_index[k] = units + 27'(lane_offset[k]);
      if (unit_fresh[k]) begin
        data[k] = '0;
      end else if (short_form[k]) begin
        data[k] = {32'd0, link[k][7:0], unit_delta[k][6:0], 1'b0};
      end else begin
        data[k] = {1'b0, link[k], unit_delta[k], 1'b1};
      end
      superseded[k] = 1'b0;
      for (int j = k + 1; j < LANES; j++) begin
        if (unit_same[j][k] && written[j]) begin
          superseded[k] = 1'b1;
        end
      end
    end
  end

  // state write-back
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      write_enable[k] = written[k] && !superseded[k];
      write_tile[k] = unit_tile[k];
      write_state[k] = {unit_count[k], unit_index[k][25:0], unit_number[k]};
      write_bank[k] = unit_bank[k];
      write_address[k] = unit_address[k];
      write_allocate[k] = unit_reserve[unit_root[k]];
      write_root[k] = unit_root[k];
      write_protect[k] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if ((read_valid[j] && read_tile[j] == unit_tile[k]) || (window_valid[j] && window_tile[j] == unit_tile[k])) begin
          write_protect[k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      units <= '0;
      last_total <= '0;
      full <= 1'b0;
    end else if (frame_restart) begin
      units <= '0;
      last_total <= '0;
      full <= 1'b0;
    end else begin
      units <= units + 27'(total);
      last_total <= total;
      full <= full || overflow;
    end
  end

  // room left under the limit, ready before the next cycle's sizes are known
  always_ff @(posedge clk) begin
    if (frame_restart) begin
      headroom <= {1'b0, bin_limit};
    end else begin
      headroom <= {1'b0, bin_limit} - {1'b0, units} - 28'(total);
    end
  end

  // entry stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_written <= '0;
    end else begin
      entry_written <= written;
    end
    entry_number <= unit_number;
    entry_count <= unit_count;
    for (int k = 0; k < LANES; k++) begin
      entry_unit[k] <= unit_index[k][25:0];
      entry_remaining[k] <= total - lane_offset[k];
    end
    entry_long_held <= written & ~short_form;
    entry_data_held <= data;
  end

  pa_binner_entry_fifo #(
    .LANES (LANES),
    .DEPTH (OUTPUT_DEPTH)
  ) u_entry_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (entry_written[0]),
    .push_valid  (entry_written),
    .push_long   (entry_long_held),
    .push_data   (entry_data_held),
    .count       (output_count),
    .entry_valid (entry_valid),
    .entry_long  (entry_long),
    .entry_data  (entry_data),
    .entry_ready (entry_ready)
  );

  assign bin_units = units;
  assign bin_full = full;
  assign empty = window_valid == '0 && read_valid == '0 && unit_valid == '0 && entry_written == '0 && output_count == '0;

endmodule
