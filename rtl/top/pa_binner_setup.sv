module pa_binner_setup (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          prim_valid,
  output logic                          prim_ready,
  input  logic [19:0]                   prim_number,
  input  logic [1:0]                    prim_type,
  input  logic                          prim_clip,
  input  logic                          prim_negative_area,
  input  logic [4:0]                    prim_tile_x0,
  input  logic [4:0]                    prim_tile_y0,
  input  logic [4:0]                    prim_tile_x1,
  input  logic [4:0]                    prim_tile_y1,
  input  logic [15:0]                   prim_x0,
  input  logic [15:0]                   prim_y0,
  input  logic [15:0]                   prim_x1,
  input  logic [15:0]                   prim_y1,
  input  logic [15:0]                   prim_x2,
  input  logic [15:0]                   prim_y2,
  input  logic [1:0]                    cfg_tile_shift,
  input  logic                          enable,

  output logic                          start_valid,
  input  logic                          start_ready,
  output logic [19:0]                   start_number,
  output logic                          start_edge_test,
  output logic [4:0]                    start_tile_x0,
  output logic [4:0]                    start_tile_y0,
  output logic [4:0]                    start_tile_x1,
  output logic [4:0]                    start_tile_y1,
  output logic [2:0][33:0]              start_edge,
  output logic [2:0][16:0]              start_step_y,
  output logic [2:0][16:0]              start_step_x,

  output logic                          empty
);

  localparam int RECORD_BITS = 138;

  // primitive fifo
  logic [1:0][RECORD_BITS-1:0] fifo_record;
  logic [1:0]                  fifo_clock;
  logic [1:0]                  fifo_count;
  logic                        fifo_write;
  logic                        fifo_read;
  logic                        fifo_push;
  logic                        fifo_pop;
  logic [RECORD_BITS-1:0]      incoming;
  logic [RECORD_BITS-1:0]      head;

  assign prim_ready = enable && fifo_count != 2'd2;
  assign fifo_push = prim_valid && prim_ready;

  assign incoming = {prim_number,
                     prim_type == 2'd2 && !prim_clip,
                     prim_negative_area,
                     prim_tile_x0, prim_tile_y0, prim_tile_x1, prim_tile_y1,
                     prim_x0, prim_y0, prim_x1, prim_y1, prim_x2, prim_y2};

  for (genvar entry = 0; entry < 2; entry++) begin : g_fifo
    pa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fifo_push && fifo_write == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (fifo_clock[entry])
    );

    logic [RECORD_BITS-1:0] record_held;

    always_ff @(posedge fifo_clock[entry]) begin
      record_held <= incoming;
    end

    assign fifo_record[entry] = record_held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_write <= 1'b0;
      fifo_read <= 1'b0;
    end else begin
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(fifo_pop);
      if (fifo_push) begin
        fifo_write <= !fifo_write;
      end
      if (fifo_pop) begin
        fifo_read <= !fifo_read;
      end
    end
  end

  assign head = fifo_record[fifo_read];

  // edge vectors and corner offsets
  logic [19:0]      head_number;
  logic             head_edge_test;
  logic             head_negative;
  logic [4:0]       head_tile_x0;
  logic [4:0]       head_tile_y0;
  logic [4:0]       head_tile_x1;
  logic [4:0]       head_tile_y1;
  logic [2:0][15:0] head_x;
  logic [2:0][15:0] head_y;

  assign {head_number, head_edge_test, head_negative,
          head_tile_x0, head_tile_y0, head_tile_x1, head_tile_y1,
          head_x[0], head_y[0], head_x[1], head_y[1], head_x[2], head_y[2]} = head;

  logic [10:0]             tile_size;
  logic [15:0]             corner_x0;
  logic [15:0]             corner_y0;
  logic [2:0][16:0]        step_y;
  logic [2:0][16:0]        step_x;
  logic [2:0][16:0]        offset_x;
  logic [2:0][16:0]        offset_y;

  assign tile_size = 11'd128 << cfg_tile_shift;
  assign corner_x0 = 16'(head_tile_x0) << (7 + 32'(cfg_tile_shift));
  assign corner_y0 = 16'(head_tile_y0) << (7 + 32'(cfg_tile_shift));

  // edge value E = step_y * (y - yi) + step_x * (x - xi), sign of the area folded into the steps
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [16:0] edge_x;
      logic [16:0] edge_y;
      logic [15:0] corner_x;
      logic [15:0] corner_y;
      edge_x = {1'b0, head_x[(i + 1) % 3]} - {1'b0, head_x[i]};
      edge_y = {1'b0, head_y[(i + 1) % 3]} - {1'b0, head_y[i]};
      step_y[i] = head_negative ? -edge_x : edge_x;
      step_x[i] = head_negative ? edge_y : -edge_y;
      // corner where the edge value is largest, picked from the signs ahead of the negation
      corner_x = corner_x0 + ((head_negative ? (!edge_y[16] && edge_y != '0) : edge_y[16]) ? 16'(tile_size) : 16'd0);
      corner_y = corner_y0 + ((head_negative ? edge_x[16] : (!edge_x[16] && edge_x != '0)) ? 16'(tile_size) : 16'd0);
      offset_x[i] = {1'b0, corner_x} - {1'b0, head_x[i]};
      offset_y[i] = {1'b0, corner_y} - {1'b0, head_y[i]};
    end
  end

  // vector stage
  logic             vector_valid;
  logic             vector_free;
  logic             vector_load;
  logic             vector_clock;
  logic [19:0]      vector_number;
  logic             vector_edge_test;
  logic [4:0]       vector_tile_x0;
  logic [4:0]       vector_tile_y0;
  logic [4:0]       vector_tile_x1;
  logic [4:0]       vector_tile_y1;
  logic [2:0][16:0] vector_step_y;
  logic [2:0][16:0] vector_step_x;
  logic [2:0][16:0] vector_offset_x;
  logic [2:0][16:0] vector_offset_y;

  logic             product_valid;
  logic             product_free;
  logic             product_load;

  assign product_free = !product_valid || start_ready;
  assign vector_free = !vector_valid || product_free;
  assign vector_load = fifo_count != 2'd0 && vector_free;
  assign product_load = vector_valid && product_free;
  assign fifo_pop = vector_load;

  pa_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_load),
    .test_enable (scan_en),
    .gated_clk   (vector_clock)
  );

  always_ff @(posedge vector_clock) begin
    vector_number <= head_number;
    vector_edge_test <= head_edge_test;
    vector_tile_x0 <= head_tile_x0;
    vector_tile_y0 <= head_tile_y0;
    vector_tile_x1 <= head_tile_x1;
    vector_tile_y1 <= head_tile_y1;
    vector_step_y <= step_y;
    vector_step_x <= step_x;
    vector_offset_x <= offset_x;
    vector_offset_y <= offset_y;
  end

  // product stage: edge values at the first corner
  logic             product_clock;
  logic [2:0][33:0] edge_value;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      edge_value[i] = 34'($signed(vector_step_y[i]) * $signed(vector_offset_y[i]) + $signed(vector_step_x[i]) * $signed(vector_offset_x[i]));
    end
  end

  pa_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    start_number <= vector_number;
    start_edge_test <= vector_edge_test;
    start_tile_x0 <= vector_tile_x0;
    start_tile_y0 <= vector_tile_y0;
    start_tile_x1 <= vector_tile_x1;
    start_tile_y1 <= vector_tile_y1;
    start_edge <= edge_value;
    start_step_y <= vector_step_y;
    start_step_x <= vector_step_x;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      if (vector_free) begin
        vector_valid <= vector_load;
      end
      if (product_free) begin
        product_valid <= product_load;
      end
    end
  end

  assign start_valid = product_valid;
  assign empty = fifo_count == 2'd0 && !vector_valid && !product_valid;

endmodule
