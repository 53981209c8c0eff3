module pa_binner #(
  parameter int TILE_BANKS = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           prim_valid,
  output logic                           prim_ready,
  input  logic [19:0]                    prim_number,
  input  logic [1:0]                     prim_type,
  input  logic                           prim_clip,
  input  logic                           prim_negative_area,
  input  logic [4:0]                     prim_tile_x0,
  input  logic [4:0]                     prim_tile_y0,
  input  logic [4:0]                     prim_tile_x1,
  input  logic [4:0]                     prim_tile_y1,
  input  logic [15:0]                    prim_x0,
  input  logic [15:0]                    prim_y0,
  input  logic [15:0]                    prim_x1,
  input  logic [15:0]                    prim_y1,
  input  logic [15:0]                    prim_x2,
  input  logic [15:0]                    prim_y2,

  output logic [TILE_BANKS/2-1:0]        entry_valid,
  output logic [TILE_BANKS/2-1:0]        entry_long,
  output logic [TILE_BANKS/2-1:0][47:0]  entry_data,
  input  logic                           entry_ready,

  output logic                           binner_idle,
  output logic                           bin_full,
  output logic [26:0]                    bin_units,
  input  logic [26:0]                    bin_limit,
  input  logic [1:0]                     cfg_tile_shift,

  input  logic                           dump_start,
  output logic                           tile_valid,
  input  logic                           tile_ready,
  output logic [9:0]                     tile_index,
  output logic [63:0]                    tile_data,
  output logic                           dump_done,

  input  logic                           frame_restart
);

  localparam int LANES = TILE_BANKS / 2;
  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;
  localparam int BANK_BITS = $clog2(TILE_BANKS);
  localparam int BUFFER_DEPTH = 5 * LANES;
  localparam int QUEUE_DEPTH = 16;

  logic        table_cleared;
  logic        table_active;
  logic [1:0]  tile_shift;
  logic [26:0] unit_limit;

  // configuration holds still while the block is busy, so these registers only keep the register
  // file's wiring out of the edge arithmetic and the unit-index loop
  always_ff @(posedge clk) begin
    tile_shift <= cfg_tile_shift;
    unit_limit <= bin_limit;
  end

  // edge setup
  logic             start_valid;
  logic             start_ready;
  logic [19:0]      start_number;
  logic             start_edge_test;
  logic [4:0]       start_tile_x0;
  logic [4:0]       start_tile_y0;
  logic [4:0]       start_tile_x1;
  logic [4:0]       start_tile_y1;
  logic [2:0][33:0] start_edge;
  logic [2:0][16:0] start_step_y;
  logic [2:0][16:0] start_step_x;
  logic             setup_empty;

  pa_binner_setup u_setup (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .prim_valid         (prim_valid),
    .prim_ready         (prim_ready),
    .prim_number        (prim_number),
    .prim_type          (prim_type),
    .prim_clip          (prim_clip),
    .prim_negative_area (prim_negative_area),
    .prim_tile_x0       (prim_tile_x0),
    .prim_tile_y0       (prim_tile_y0),
    .prim_tile_x1       (prim_tile_x1),
    .prim_tile_y1       (prim_tile_y1),
    .prim_x0            (prim_x0),
    .prim_y0            (prim_y0),
    .prim_x1            (prim_x1),
    .prim_y1            (prim_y1),
    .prim_x2            (prim_x2),
    .prim_y2            (prim_y2),
    .cfg_tile_shift     (tile_shift),
    .enable             (table_cleared),
    .start_valid        (start_valid),
    .start_ready        (start_ready),
    .start_number       (start_number),
    .start_edge_test    (start_edge_test),
    .start_tile_x0      (start_tile_x0),
    .start_tile_y0      (start_tile_y0),
    .start_tile_x1      (start_tile_x1),
    .start_tile_y1      (start_tile_y1),
    .start_edge         (start_edge),
    .start_step_y       (start_step_y),
    .start_step_x       (start_step_x),
    .empty              (setup_empty)
  );

  // tile walk
  logic            queue_room;
  logic            slot_write;
  logic [3:0]      slot_keep;
  logic [3:0][9:0] slot_tile;
  logic [19:0]     slot_number;
  logic            walk_busy;

  pa_binner_walk u_walk (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_tile_shift  (tile_shift),
    .bin_full        (bin_full),
    .start_valid     (start_valid),
    .start_ready     (start_ready),
    .start_number    (start_number),
    .start_edge_test (start_edge_test),
    .start_tile_x0   (start_tile_x0),
    .start_tile_y0   (start_tile_y0),
    .start_tile_x1   (start_tile_x1),
    .start_tile_y1   (start_tile_y1),
    .start_edge      (start_edge),
    .start_step_y    (start_step_y),
    .start_step_x    (start_step_x),
    .queue_room      (queue_room),
    .slot_write      (slot_write),
    .slot_keep       (slot_keep),
    .slot_tile       (slot_tile),
    .slot_number     (slot_number),
    .busy            (walk_busy)
  );

  // tile-update queue
  logic [LANES-1:0][9:0]          queue_tile;
  logic [LANES-1:0][19:0]         queue_number;
  logic [LANES-1:0]               queue_valid;
  logic [$clog2(LANES+1)-1:0]     queue_pop;
  logic                           queue_empty;

  pa_binner_queue #(
    .LANES (LANES),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (slot_write),
    .write_keep   (slot_keep),
    .write_tile   (slot_tile),
    .write_number (slot_number),
    .room         (queue_room),
    .read_tile    (queue_tile),
    .read_number  (queue_number),
    .read_valid   (queue_valid),
    .pop          (queue_pop),
    .empty        (queue_empty)
  );

  // update lanes
  logic [LANES-1:0][9:0]              search_tile;
  logic [LANES-1:0]                   search_hit;
  logic [LANES-1:0]                   search_take;
  logic [LANES-1:0][61:0]             held_state;
  logic [$clog2(BUFFER_DEPTH+1)-1:0]  buffer_count;
  logic                               buffer_empty;
  logic [LANES-1:0]                   write_enable;
  logic [LANES-1:0][9:0]              write_tile;
  logic [LANES-1:0][61:0]             write_state;
  logic [LANES-1:0][BANK_BITS-1:0]    write_bank;
  logic [LANES-1:0][7:0]              write_address;
  logic [LANES-1:0]                   write_allocate;
  logic [LANES-1:0][LANE_BITS-1:0]    write_root;
  logic [LANES-1:0]                   write_protect;
  logic [LANES-1:0]                   read_request;
  logic [LANES-1:0][BANK_BITS-1:0]    read_bank;
  logic [LANES-1:0][7:0]              read_address;
  logic [TILE_BANKS-1:0][63:0]        bank_data;
  logic [TILE_BANKS-1:0]              bank_busy;
  logic [TILE_BANKS-1:0]              read_likely;
  logic [TILE_BANKS-1:0]              retire_valid;
  logic [TILE_BANKS-1:0][7:0]         retire_address;
  logic [TILE_BANKS-1:0][61:0]        retire_state;
  logic                               update_empty;

  pa_tile_update #(
    .TILE_BANKS   (TILE_BANKS),
    .LANES        (LANES),
    .LANE_BITS    (LANE_BITS),
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) u_update (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .queue_tile     (queue_tile),
    .queue_number   (queue_number),
    .queue_valid    (queue_valid),
    .queue_pop      (queue_pop),
    .search_tile    (search_tile),
    .search_hit     (search_hit),
    .search_take    (search_take),
    .held_state     (held_state),
    .buffer_count   (buffer_count),
    .write_enable   (write_enable),
    .write_tile     (write_tile),
    .write_state    (write_state),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_allocate (write_allocate),
    .write_root     (write_root),
    .write_protect  (write_protect),
    .read_likely    (read_likely),
    .read_request   (read_request),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .bank_data      (bank_data),
    .entry_valid    (entry_valid),
    .entry_long     (entry_long),
    .entry_data     (entry_data),
    .entry_ready    (entry_ready),
    .bin_limit      (unit_limit),
    .frame_restart  (frame_restart),
    .bin_units      (bin_units),
    .bin_full       (bin_full),
    .empty          (update_empty)
  );

  pa_tile_write_buffer #(
    .TILE_BANKS (TILE_BANKS),
    .LANES      (LANES),
    .LANE_BITS  (LANE_BITS),
    .DEPTH      (BUFFER_DEPTH)
  ) u_write_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .search_tile    (search_tile),
    .search_hit     (search_hit),
    .search_take    (search_take),
    .held_state     (held_state),
    .write_enable   (write_enable),
    .write_tile     (write_tile),
    .write_state    (write_state),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_allocate (write_allocate),
    .write_root     (write_root),
    .write_protect  (write_protect),
    .bank_read        (bank_busy),
    .bank_read_likely (read_likely),
    .retire_valid   (retire_valid),
    .retire_address (retire_address),
    .retire_state   (retire_state),
    .count          (buffer_count),
    .empty          (buffer_empty)
  );

  // tile-state banks
  logic                 table_access;
  logic                 table_all;
  logic [BANK_BITS-1:0] table_bank;
  logic [7:0]           table_address;

  pa_tile_banks #(
    .TILE_BANKS (TILE_BANKS),
    .LANES      (LANES)
  ) u_banks (
    .clk            (clk),
    .read_request   (read_request),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .table_access   (table_access),
    .table_all      (table_all),
    .table_bank     (table_bank),
    .table_address  (table_address),
    .retire_valid   (retire_valid),
    .retire_address (retire_address),
    .retire_state   (retire_state),
    .bank_busy      (bank_busy),
    .bank_data      (bank_data)
  );

  // clear after reset and tile table dump
  pa_tile_dump #(
    .TILE_BANKS (TILE_BANKS)
  ) u_dump (
    .clk            (clk),
    .rst_n          (rst_n),
    .cleared        (table_cleared),
    .dump_start     (dump_start),
    .active         (table_active),
    .access         (table_access),
    .access_all     (table_all),
    .access_bank    (table_bank),
    .access_address (table_address),
    .bank_data      (bank_data),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_index     (tile_index),
    .tile_data      (tile_data),
    .dump_done      (dump_done)
  );

  // idle status, registered; a primitive taken this cycle clears it at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      binner_idle <= 1'b0;
    end else begin
      binner_idle <= setup_empty && !walk_busy && queue_empty && update_empty && buffer_empty
                     && !table_active && !(prim_valid && prim_ready);
    end
  end

endmodule
