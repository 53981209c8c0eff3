module pa_stream_bin #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   record_valid,
  output logic                   record_ready,
  input  logic [LANES-1:0]       record_lane_valid,
  input  logic [LANES-1:0]       record_long,
  input  logic [LANES-1:0][47:0] record_data,

  input  logic                   flush,
  input  logic                   restart,

  output logic                   line_valid,
  output logic [127:0]           line_data,
  output logic [3:0]             line_end,
  input  logic                   line_grant,

  output logic                   empty
);

  localparam int Units      = 3 * LANES;
  localparam int CountWidth = $clog2(Units + 1);

  // the ring holds a partial line of up to seven units and a whole transfer,
  // so that a transfer always fits once the full lines have left
  localparam int RingUnits  = 7 + Units <= 16 ? 16 : 32;
  localparam int RingLines  = RingUnits / 8;
  localparam int HeadWidth  = $clog2(RingLines);
  localparam int PointWidth = $clog2(RingUnits);
  localparam int FillWidth  = PointWidth + 1;

  logic [CountWidth-1:0] lane_offset [LANES];
  logic [CountWidth-1:0] packed_count;
  logic [15:0]           packed_units [Units];

  logic                  compact_valid;
  logic [CountWidth-1:0] compact_count;
  logic [15:0]           compact_units [Units];
  logic                  compact_load;
  logic                  compact_take;

  logic [15:0]           ring [RingUnits];
  logic [HeadWidth-1:0]  head;
  logic [FillWidth-1:0]  count;
  logic [PointWidth-1:0] write_pointer;
  logic [15:0]           spread_units [RingUnits];
  logic [PointWidth-1:0] distance [RingUnits];
  logic                  full_line;
  logic                  emit;
  logic [FillWidth-1:0]  count_sent;

  // lane offsets
  always_comb begin
    packed_count = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_offset[k] = packed_count;
      if (record_lane_valid[k]) begin
        packed_count = packed_count + (record_long[k] ? CountWidth'(3) : CountWidth'(1));
      end
    end
  end

  always_comb begin
    for (int j = 0; j < Units; j++) begin
      packed_units[j] = 16'd0;
      for (int k = 0; k < LANES; k++) begin
        for (int u = 0; u < 3; u++) begin
          if (record_lane_valid[k] && (u == 0 || record_long[k]) && int'(lane_offset[k]) + u == j) begin
            packed_units[j] = packed_units[j] | record_data[k][16*u +: 16];
          end
        end
      end
    end
  end

  // packed units
  assign compact_take = compact_valid && FillWidth'(count) + FillWidth'(compact_count) <= FillWidth'(RingUnits);
  assign record_ready = !compact_valid || compact_take;
  assign compact_load = record_valid && record_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compact_valid <= 1'b0;
    end else if (compact_load) begin
      compact_valid <= 1'b1;
    end else if (compact_take) begin
      compact_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (compact_load) begin
      compact_count <= packed_count;
      for (int j = 0; j < Units; j++) begin
        compact_units[j] <= packed_units[j];
      end
    end
  end

  // ring of 16-bit units, emptied a line at a time
  assign write_pointer = {head, 3'b000} + PointWidth'(count);

  always_comb begin
    for (int j = 0; j < RingUnits; j++) begin
      spread_units[j] = j < Units ? compact_units[j % Units] : 16'd0;
    end
    for (int i = 0; i < RingUnits; i++) begin
      distance[i] = PointWidth'(i) - write_pointer;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RingUnits; i++) begin
      if (compact_take && FillWidth'(distance[i]) < FillWidth'(compact_count)) begin
        ring[i] <= spread_units[distance[i]];
      end
    end
  end

  assign full_line  = count >= FillWidth'(8);
  assign line_valid = full_line || (flush && count != '0 && !compact_valid && !record_valid);
  assign line_end   = full_line ? 4'd0 : {count[2:0], 1'b0};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      line_data[16*i +: 16] = ring[{head, 3'(i)}];
    end
  end

  assign emit       = line_valid && line_grant;
  assign count_sent = full_line ? FillWidth'(8) : count;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      head  <= '0;
      count <= '0;
    end else begin
      if (emit) begin
        head <= head + HeadWidth'(1);
      end
      count <= count - (emit ? count_sent : '0) + (compact_take ? FillWidth'(compact_count) : '0);
    end
  end

  assign empty = !compact_valid && count == '0;

endmodule
