module pa_binner_walk (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           cfg_tile_shift,
  input  logic                 bin_full,

  input  logic                 start_valid,
  output logic                 start_ready,
  input  logic [19:0]          start_number,
  input  logic                 start_edge_test,
  input  logic [4:0]           start_tile_x0,
  input  logic [4:0]           start_tile_y0,
  input  logic [4:0]           start_tile_x1,
  input  logic [4:0]           start_tile_y1,
  input  logic [2:0][33:0]     start_edge,
  input  logic [2:0][16:0]     start_step_y,
  input  logic [2:0][16:0]     start_step_x,

  input  logic                 queue_room,
  output logic                 slot_write,
  output logic [3:0]           slot_keep,
  output logic [3:0][9:0]      slot_tile,
  output logic [19:0]          slot_number,

  output logic                 busy
);

  // the walk carries floor(E / T) for the tile here and for the first tile of the row below; it has
  // the sign of E, steps by the edge vector itself since corners lie T apart, and fits 27 bits as E fits 34
  localparam int EDGE_BITS = 27;

  logic                  walk_valid;
  logic [19:0]           walk_number;
  logic                  walk_edge_test;
  logic [4:0]            walk_x0;
  logic [5:0]            walk_width;
  logic                  walk_wide;
  logic [4:0]            walk_y1;
  logic [4:0]            walk_y;
  logic [4:0]            walk_offset;
  logic [2:0][EDGE_BITS-1:0] edge_here;
  logic [2:0][EDGE_BITS-1:0] edge_below;
  logic [2:0][16:0]      step_y;
  logic [2:0][16:0]      step_x;

  // start values
  logic [2:0][EDGE_BITS-1:0] start_here;
  logic [2:0][EDGE_BITS-1:0] start_below;
  logic [5:0]            start_width;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      start_here[i] = EDGE_BITS'($signed(start_edge[i]) >>> (7 + 32'(cfg_tile_shift)));
      start_below[i] = start_here[i] + EDGE_BITS'($signed(start_step_y[i]));
    end
  end

  assign start_width = {1'b0, start_tile_x1} - {1'b0, start_tile_x0} + 6'd1;

  // steps right and down
  logic [2:0][EDGE_BITS-1:0] here_right1;
  logic [2:0][EDGE_BITS-1:0] here_right2;
  logic [2:0][EDGE_BITS-1:0] below_right1;
  logic [2:0][EDGE_BITS-1:0] below_down1;
  logic [2:0][EDGE_BITS-1:0] below_down2;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      here_right1[i] = edge_here[i] + EDGE_BITS'($signed(step_x[i]));
      here_right2[i] = edge_here[i] + EDGE_BITS'($signed({step_x[i], 1'b0}));
      below_right1[i] = edge_below[i] + EDGE_BITS'($signed(step_x[i]));
      below_down1[i] = edge_below[i] + EDGE_BITS'($signed(step_y[i]));
      below_down2[i] = edge_below[i] + EDGE_BITS'($signed({step_y[i], 1'b0}));
    end
  end

  // candidate slots: a range up to two tiles wide gives two whole rows, a wider one two tiles in order
  logic       more_rows;
  logic [5:0] offset_next;
  logic       row_end;
  logic       row_wrap;
  logic [3:0] slot_valid;
  logic [3:0] slot_inside;

  assign more_rows = walk_y != walk_y1;
  assign offset_next = {1'b0, walk_offset} + 6'd1;
  assign row_end = offset_next + 6'd1 == walk_width;
  assign row_wrap = offset_next == walk_width;

  always_comb begin
    logic [3:0][2:0] sign;
    for (int i = 0; i < 3; i++) begin
      sign[0][i] = edge_here[i][EDGE_BITS-1];
      sign[2][i] = edge_below[i][EDGE_BITS-1];
      sign[3][i] = below_right1[i][EDGE_BITS-1];
      if (walk_wide && row_wrap) begin
        sign[1][i] = edge_below[i][EDGE_BITS-1];
      end else begin
        sign[1][i] = here_right1[i][EDGE_BITS-1];
      end
    end
    slot_tile[0] = {walk_y, walk_x0 + walk_offset};
    slot_tile[2] = {walk_y + 5'd1, walk_x0};
    slot_tile[3] = {walk_y + 5'd1, walk_x0 + 5'd1};
    if (walk_wide && row_wrap) begin
      slot_tile[1] = {walk_y + 5'd1, walk_x0};
      slot_valid[1] = more_rows;
    end else begin
      slot_tile[1] = {walk_y, walk_x0 + walk_offset + 5'd1};
      slot_valid[1] = walk_wide || walk_width == 6'd2;
    end
    slot_valid[0] = 1'b1;
    slot_valid[2] = !walk_wide && more_rows;
    slot_valid[3] = !walk_wide && more_rows && walk_width == 6'd2;
    for (int k = 0; k < 4; k++) begin
      slot_inside[k] = sign[k] == 3'b000;
      slot_keep[k] = slot_valid[k] && (slot_inside[k] || !walk_edge_test);
    end
  end

  // advance
  logic last_group;
  logic walk_go;
  logic walk_finish;
  logic walk_load;
  logic walk_enable;
  logic walk_clock;

  always_comb begin
    if (!walk_wide) begin
      last_group = !more_rows || walk_y + 5'd1 == walk_y1;
    end else if (row_end || row_wrap) begin
      last_group = !more_rows;
    end else begin
      last_group = 1'b0;
    end
  end

  assign walk_go = walk_valid && queue_room && !bin_full;
  assign walk_finish = walk_valid && (bin_full || (queue_room && last_group));
  assign start_ready = !walk_valid || walk_finish;
  assign walk_load = start_valid && start_ready;
  assign walk_enable = walk_load || walk_go;

  pa_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_enable),
    .test_enable (scan_en),
    .gated_clk   (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    if (walk_load) begin
      walk_number <= start_number;
      walk_edge_test <= start_edge_test;
      walk_x0 <= start_tile_x0;
      walk_width <= start_width;
      walk_wide <= start_width > 6'd2;
      walk_y1 <= start_tile_y1;
      walk_y <= start_tile_y0;
      walk_offset <= '0;
      edge_here <= start_here;
      edge_below <= start_below;
      step_y <= start_step_y;
      step_x <= start_step_x;
    end else if (!walk_wide) begin
      walk_y <= walk_y + 5'd2;
      edge_here <= below_down1;
      edge_below <= below_down2;
    end else if (row_end) begin
      walk_y <= walk_y + 5'd1;
      walk_offset <= '0;
      edge_here <= edge_below;
      edge_below <= below_down1;
    end else if (row_wrap) begin
      walk_y <= walk_y + 5'd1;
      walk_offset <= 5'd1;
      edge_here <= below_right1;
      edge_below <= below_down1;
    end else begin
      walk_offset <= walk_offset + 5'd2;
      edge_here <= here_right2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else if (start_ready) begin
      walk_valid <= start_valid;
    end
  end

  assign slot_write = walk_go;
  assign slot_number = walk_number;
  assign busy = walk_valid;

endmodule
