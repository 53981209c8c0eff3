module pa_register_file (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic [31:0] access_read_data,

  output logic        flush_request,
  input  logic        busy,
  input  logic        flushing,
  input  logic        frame_restart,
  input  logic        flush_done,
  input  logic        batch_full_set,
  input  logic        prim_full_set,
  input  logic        bin_full,
  input  logic        axi_error,
  input  logic [20:0] prim_count,
  input  logic [12:0] batch_count,
  input  logic [26:0] bin_units,
  input  logic [31:0] frame_cycles,

  output logic        cfg_cull_back,
  output logic        cfg_front_ccw,
  output logic [1:0]  cfg_tile_shift,
  output logic [31:0] pos_base,
  output logic [31:0] prim_base,
  output logic [31:0] bin_base,
  output logic [31:0] batch_base,
  output logic [31:0] tile_base,
  output logic [12:0] batch_limit,
  output logic [20:0] prim_limit,
  output logic [26:0] bin_limit
);

  localparam logic [23:0] BlockCode = 24'h41_5041;
  localparam logic [7:0]  Revision  = 8'h02;

  // word indexes of the map
  localparam int IndexId         = 0;
  localparam int IndexControl    = 1;
  localparam int IndexStatus     = 2;
  localparam int IndexCull       = 3;
  localparam int IndexTile       = 4;
  localparam int IndexPosBase    = 5;
  localparam int IndexPrimBase   = 6;
  localparam int IndexBinBase    = 7;
  localparam int IndexBatchBase  = 8;
  localparam int IndexTileBase   = 9;
  localparam int IndexBatchLimit = 10;
  localparam int IndexPrimLimit  = 11;
  localparam int IndexBinLimit   = 12;
  localparam int IndexPrimCount  = 13;
  localparam int IndexBatchCount = 14;
  localparam int IndexBinCount   = 15;

  // writes land a cycle after the access, from a registered strobe per word,
  // so that the access pulse does not fan out to every field
  logic        mapped;
  logic [15:0] write_strobe;
  logic        config_strobe;

  assign mapped = access_address[7:6] == 2'b00 && access_address[1:0] == 2'b00;

  // the one register above the first sixteen words
  logic frame_cycles_selected;

  assign frame_cycles_selected = access_address == 8'h40;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_strobe <= 16'd0;
    end else begin
      write_strobe <= 16'd0;
      if (access_valid && access_write && mapped) begin
        write_strobe[access_address[5:2]] <= 1'b1;
      end
    end
  end

  assign config_strobe = write_strobe[IndexBinLimit:IndexCull] != 10'd0;

  // configuration is written only while the block is not busy
  logic [22:0] pos_base_field;
  logic [27:0] prim_base_field;
  logic [27:0] bin_base_field;
  logic [27:0] batch_base_field;
  logic [27:0] tile_base_field;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_cull_back    <= 1'b0;
      cfg_front_ccw    <= 1'b0;
      cfg_tile_shift   <= 2'd0;
      pos_base_field   <= 23'd0;
      prim_base_field  <= 28'd0;
      bin_base_field   <= 28'd0;
      batch_base_field <= 28'd0;
      tile_base_field  <= 28'd0;
      batch_limit      <= 13'h1000;
      prim_limit       <= 21'h10_0000;
      bin_limit        <= 27'h400_0000;
    end else if (!busy) begin
      if (write_strobe[IndexCull]) begin
        cfg_cull_back <= access_write_data[0];
        cfg_front_ccw <= access_write_data[1];
      end
      if (write_strobe[IndexTile]) begin
        cfg_tile_shift <= access_write_data[1:0];
      end
      if (write_strobe[IndexPosBase]) begin
        pos_base_field <= access_write_data[31:9];
      end
      if (write_strobe[IndexPrimBase]) begin
        prim_base_field <= access_write_data[31:4];
      end
      if (write_strobe[IndexBinBase]) begin
        bin_base_field <= access_write_data[31:4];
      end
      if (write_strobe[IndexBatchBase]) begin
        batch_base_field <= access_write_data[31:4];
      end
      if (write_strobe[IndexTileBase]) begin
        tile_base_field <= access_write_data[31:4];
      end
      if (write_strobe[IndexBatchLimit]) begin
        batch_limit <= access_write_data[12:0];
      end
      if (write_strobe[IndexPrimLimit]) begin
        prim_limit <= access_write_data[20:0];
      end
      if (write_strobe[IndexBinLimit]) begin
        bin_limit <= access_write_data[26:0];
      end
    end
  end

  assign pos_base   = {pos_base_field, 9'd0};
  assign prim_base  = {prim_base_field, 4'd0};
  assign bin_base   = {bin_base_field, 4'd0};
  assign batch_base = {batch_base_field, 4'd0};
  assign tile_base  = {tile_base_field, 4'd0};

  assign flush_request = write_strobe[IndexControl] && access_write_data[0];

  // status flags, set by their events and cleared by writing one
  logic [5:0] status_clear;
  logic [5:0] status_set;
  logic [5:0] status_flags;
  logic       bin_full_seen;

  assign status_clear = write_strobe[IndexStatus] ? access_write_data[6:1] : 6'd0;
  assign status_set   = {config_strobe && busy,
                         axi_error,
                         bin_full && !bin_full_seen,
                         prim_full_set,
                         batch_full_set,
                         flush_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_flags  <= 6'd0;
      bin_full_seen <= 1'b0;
    end else begin
      status_flags  <= (status_flags & ~status_clear) | status_set;
      bin_full_seen <= bin_full;
    end
  end

  // frame counters keep the last frame's figures from the end of its flush
  // until the next frame starts, so that they can be read after FLUSH_DONE
  logic        counts_frozen;
  logic [20:0] prim_count_value;
  logic [12:0] batch_count_value;
  logic [26:0] bin_count_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counts_frozen     <= 1'b0;
      prim_count_value  <= 21'd0;
      batch_count_value <= 13'd0;
      bin_count_value   <= 27'd0;
    end else begin
      if (frame_restart) begin
        counts_frozen <= 1'b1;
      end else if (busy || flushing) begin
        counts_frozen <= 1'b0;
      end
      if (!counts_frozen) begin
        prim_count_value  <= prim_count;
        batch_count_value <= batch_count;
        bin_count_value   <= bin_units;
      end
    end
  end

  // each revision bit comes from a tie cell of its own, so that a change of metal alone can move one
  // bit's net to a tie cell of the other value placed beside it
  logic [7:0] revision;

  pa_revision_bit #(
    .VALUE (Revision[0])
  ) u_revision_bit_0 (
    .value (revision[0])
  );

  pa_revision_bit #(
    .VALUE (Revision[1])
  ) u_revision_bit_1 (
    .value (revision[1])
  );

  pa_revision_bit #(
    .VALUE (Revision[2])
  ) u_revision_bit_2 (
    .value (revision[2])
  );

  pa_revision_bit #(
    .VALUE (Revision[3])
  ) u_revision_bit_3 (
    .value (revision[3])
  );

  pa_revision_bit #(
    .VALUE (Revision[4])
  ) u_revision_bit_4 (
    .value (revision[4])
  );

  pa_revision_bit #(
    .VALUE (Revision[5])
  ) u_revision_bit_5 (
    .value (revision[5])
  );

  pa_revision_bit #(
    .VALUE (Revision[6])
  ) u_revision_bit_6 (
    .value (revision[6])
  );

  pa_revision_bit #(
    .VALUE (Revision[7])
  ) u_revision_bit_7 (
    .value (revision[7])
  );

  // read mux
  logic [31:0] mapped_read_data;

  always_comb begin
    mapped_read_data = 32'd0;
    if (mapped) begin
      case (int'(access_address[5:2]))
        IndexId:         mapped_read_data = {BlockCode, revision};
        IndexStatus:     mapped_read_data = {25'd0, status_flags, busy};
        IndexCull:       mapped_read_data = {30'd0, cfg_front_ccw, cfg_cull_back};
        IndexTile:       mapped_read_data = {30'd0, cfg_tile_shift};
        IndexPosBase:    mapped_read_data = pos_base;
        IndexPrimBase:   mapped_read_data = prim_base;
        IndexBinBase:    mapped_read_data = bin_base;
        IndexBatchBase:  mapped_read_data = batch_base;
        IndexTileBase:   mapped_read_data = tile_base;
        IndexBatchLimit: mapped_read_data = {19'd0, batch_limit};
        IndexPrimLimit:  mapped_read_data = {11'd0, prim_limit};
        IndexBinLimit:   mapped_read_data = {5'd0, bin_limit};
        IndexPrimCount:  mapped_read_data = {11'd0, prim_count_value};
        IndexBatchCount: mapped_read_data = {19'd0, batch_count_value};
        IndexBinCount:   mapped_read_data = {5'd0, bin_count_value};
        default:         mapped_read_data = 32'd0;
      endcase
    end
  end

  // the register above the first sixteen words joins the mux at its output
  assign access_read_data = mapped_read_data | (frame_cycles_selected ? frame_cycles : 32'd0);

endmodule
