module pa_assembler (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             cull_back,
  input  logic             front_ccw,
  input  logic             read_valid,
  input  logic             read_batch_end,
  input  logic [1:0]       read_kind,
  input  logic [17:0]      read_slots,
  input  logic [1:0]       tile_shift,
  input  logic [2:0][15:0] screen_x,
  input  logic [2:0][15:0] screen_y,
  input  logic [2:0][5:0]  vertex_outcode,
  input  logic [2:0]       vertex_clip,
  output logic             record_valid,
  output logic [138:0]     record,
  output logic [3:0]       stage_busy,
  output logic             idle
);

  localparam logic [1:0] POINT = 2'd0;
  localparam logic [1:0] TRIANGLE = 2'd2;
  localparam logic [1:0] NULL = 2'd3;

  logic                valid2;
  logic                batch_end2;
  logic [1:0]          kind2;
  logic [17:0]         slots2;
  logic                clock2;

  logic                valid3;
  logic                batch_end3;
  logic [1:0]          kind3;
  logic [17:0]         slots3;
  logic signed [16:0]  edge_x1;
  logic signed [16:0]  edge_y1;
  logic signed [16:0]  edge_x2;
  logic signed [16:0]  edge_y2;
  logic [29:0]         tiles3;
  logic [95:0]         screens3;
  logic [2:0][4:0]     tile_x;
  logic [2:0][4:0]     tile_y;
  logic                clock3;

  logic                valid4;
  logic                batch_end4;
  logic [1:0]          kind4;
  logic [17:0]         slots4;
  logic signed [33:0]  product_a;
  logic signed [33:0]  product_b;
  logic                outside4;
  logic                clip4;
  logic [29:0]         tiles4;
  logic [95:0]         screens4;
  logic                clock4;

  logic                valid5;
  logic                batch_end5;
  logic [1:0]          kind5;
  logic [17:0]         slots5;
  logic                negative5;
  logic                zero5;
  logic                outside5;
  logic                clip5;
  logic [29:0]         tiles5;
  logic [95:0]         screens5;
  logic                clock5;

  logic                triangle;
  logic                back_facing;
  logic                survive;
  logic [4:0]          tile_x0;
  logic [4:0]          tile_x1;
  logic [4:0]          tile_x2;
  logic [4:0]          tile_y0;
  logic [4:0]          tile_y1;
  logic [4:0]          tile_y2;
  logic [4:0]          range_x0;
  logic [4:0]          range_y0;
  logic [4:0]          range_x1;
  logic [4:0]          range_y1;
  logic [19:0]         range;
  logic                clock6;

  // stage control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid2 <= 1'b0;
      batch_end2 <= 1'b0;
      valid3 <= 1'b0;
      batch_end3 <= 1'b0;
      valid4 <= 1'b0;
      batch_end4 <= 1'b0;
      valid5 <= 1'b0;
      batch_end5 <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      valid2 <= read_valid;
      batch_end2 <= read_batch_end;
      valid3 <= valid2;
      batch_end3 <= batch_end2;
      valid4 <= valid3;
      batch_end4 <= batch_end3;
      valid5 <= valid4;
      batch_end5 <= batch_end4;
      record_valid <= survive | batch_end5;
    end
  end

  assign stage_busy = {valid5 | batch_end5, valid4 | batch_end4, valid3 | batch_end3, valid2 | batch_end2};
  assign idle = (stage_busy == 4'd0) & !record_valid;

  // cycle 2, cache read
  pa_clock_gate u_clock_gate2 (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (clock2)
  );

  always_ff @(posedge clock2) begin
    kind2 <= read_kind;
    slots2 <= read_slots;
  end

  // cycle 3, edge vectors and tiles from the rows' read data
  for (genvar row = 0; row < 3; row++) begin : g_tile
    always_comb begin
      case (tile_shift)
        2'd0: tile_x[row] = (screen_x[row][15:12] != 4'd0) ? 5'd31 : screen_x[row][11:7];
        2'd1: tile_x[row] = (screen_x[row][15:13] != 3'd0) ? 5'd31 : screen_x[row][12:8];
        2'd2: tile_x[row] = (screen_x[row][15:14] != 2'd0) ? 5'd31 : screen_x[row][13:9];
        default: tile_x[row] = screen_x[row][15] ? 5'd31 : screen_x[row][14:10];
      endcase
      case (tile_shift)
        2'd0: tile_y[row] = (screen_y[row][15:12] != 4'd0) ? 5'd31 : screen_y[row][11:7];
        2'd1: tile_y[row] = (screen_y[row][15:13] != 3'd0) ? 5'd31 : screen_y[row][12:8];
        2'd2: tile_y[row] = (screen_y[row][15:14] != 2'd0) ? 5'd31 : screen_y[row][13:9];
        default: tile_y[row] = screen_y[row][15] ? 5'd31 : screen_y[row][14:10];
      endcase
    end
  end

  pa_clock_gate u_clock_gate3 (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (clock3)
  );

  always_ff @(posedge clock3) begin
    kind3 <= kind2;
    slots3 <= slots2;
    edge_x1 <= $signed({1'b0, screen_x[1]}) - $signed({1'b0, screen_x[0]});
    edge_y1 <= $signed({1'b0, screen_y[1]}) - $signed({1'b0, screen_y[0]});
    edge_x2 <= $signed({1'b0, screen_x[2]}) - $signed({1'b0, screen_x[0]});
    edge_y2 <= $signed({1'b0, screen_y[2]}) - $signed({1'b0, screen_y[0]});
    tiles3 <= {tile_y[2], tile_x[2], tile_y[1], tile_x[1], tile_y[0], tile_x[0]};
    screens3 <= {screen_y[2], screen_x[2], screen_y[1], screen_x[1], screen_y[0], screen_x[0]};
  end

  // cycle 4, area products and vertex reduction
  pa_clock_gate u_clock_gate4 (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (clock4)
  );

  always_ff @(posedge clock4) begin
    kind4 <= kind3;
    slots4 <= slots3;
    product_a <= edge_x1 * edge_y2;
    product_b <= edge_y1 * edge_x2;
    outside4 <= |(vertex_outcode[0] & vertex_outcode[1] & vertex_outcode[2]);
    clip4 <= |vertex_clip;
    tiles4 <= tiles3;
    screens4 <= screens3;
  end

  // cycle 5, sign and zero of the signed area
  pa_clock_gate u_clock_gate5 (
    .clk         (clk),
    .enable      (valid4),
    .test_enable (scan_en),
    .gated_clk   (clock5)
  );

  always_ff @(posedge clock5) begin
    kind5 <= kind4;
    slots5 <= slots4;
    negative5 <= product_a < product_b;
    zero5 <= product_a == product_b;
    outside5 <= outside4;
    clip5 <= clip4;
    tiles5 <= tiles4;
    screens5 <= screens4;
  end

  // cycle 6, cull decision
  assign triangle = kind5 == TRIANGLE;
  assign back_facing = front_ccw ? negative5 : !negative5;
  assign survive = valid5 & !outside5 & !(triangle & !clip5 & (zero5 | (cull_back & back_facing)));

  // tile range over the vertices that the type uses
  assign tile_x0 = tiles5[4:0];
  assign tile_y0 = tiles5[9:5];
  assign tile_x1 = (kind5 != POINT) ? tiles5[14:10] : tile_x0;
  assign tile_y1 = (kind5 != POINT) ? tiles5[19:15] : tile_y0;
  assign tile_x2 = triangle ? tiles5[24:20] : tile_x0;
  assign tile_y2 = triangle ? tiles5[29:25] : tile_y0;

  always_comb begin
    range_x0 = tile_x0;
    range_x1 = tile_x0;
    range_y0 = tile_y0;
    range_y1 = tile_y0;
    if (tile_x1 < range_x0) range_x0 = tile_x1;
    if (tile_x2 < range_x0) range_x0 = tile_x2;
    if (tile_x1 > range_x1) range_x1 = tile_x1;
    if (tile_x2 > range_x1) range_x1 = tile_x2;
    if (tile_y1 < range_y0) range_y0 = tile_y1;
    if (tile_y2 < range_y0) range_y0 = tile_y2;
    if (tile_y1 > range_y1) range_y1 = tile_y1;
    if (tile_y2 > range_y1) range_y1 = tile_y2;
  end

  // a clip primitive covers the whole grid
  assign range = clip5 ? {5'd31, 5'd31, 5'd0, 5'd0} : {range_y1, range_x1, range_y0, range_x0};

  pa_clock_gate u_clock_gate6 (
    .clk         (clk),
    .enable      (valid5 | batch_end5),
    .test_enable (scan_en),
    .gated_clk   (clock6)
  );

  // a batch end without a surviving primitive leaves as a null primitive
  always_ff @(posedge clock6) begin
    if (survive) begin
      record <= {screens5, range, slots5, triangle & !clip5 & negative5, clip5, batch_end5, kind5};
    end else begin
      record <= {136'd0, 1'b1, NULL};
    end
  end

endmodule
