module pa_staging (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                prim_line_valid,
  input  logic [127:0]        prim_line_data,
  input  logic [3:0]          prim_line_end,
  output logic                prim_line_grant,

  input  logic                bin_line_valid,
  input  logic [127:0]        bin_line_data,
  input  logic [3:0]          bin_line_end,
  output logic                bin_line_grant,

  input  logic                position_line_valid,
  input  logic [1:0]          position_line_slice,
  input  logic [12:0]         position_line_batch,
  input  logic [4:0]          position_line_index,
  input  logic                position_line_whole,
  input  logic [127:0]        position_line_data,
  output logic                position_line_grant,

  input  logic                batch_line_valid,
  input  logic [127:0]        batch_line_data,
  input  logic [3:0]          batch_line_end,
  output logic                batch_line_grant,

  input  logic                tile_line_valid,
  input  logic [127:0]        tile_line_data,
  input  logic [3:0]          tile_line_end,
  output logic                tile_line_grant,

  input  logic                restart,
  input  logic [31:9]         pos_base,
  input  logic [31:4]         prim_base,
  input  logic [31:4]         bin_base,
  input  logic [31:4]         batch_base,
  input  logic [31:4]         tile_base,

  output logic                burst_valid,
  input  logic                burst_ready,
  output logic [31:4]         burst_address,
  output logic [3:0]          burst_length,

  output logic                beat_valid,
  input  logic                beat_ready,
  output logic [127:0]        beat_data,
  output logic [15:0]         beat_strobe,

  output logic                empty
);

  // macro layout: four position parts of 32 lines, then primitives, bin
  // entries, batch table and tile table
  localparam int PrimRegion  = 128;
  localparam int PrimSize    = 48;
  localparam int BinRegion   = 176;
  localparam int BinSize     = 64;
  localparam int BatchRegion = 240;
  localparam int BatchSize   = 4;
  localparam int TileRegion  = 244;
  localparam int TileSize    = 12;

  logic             fill_macro;
  logic             fill_any;
  logic             drain_idle;
  logic             swap;

  logic             write_valid;
  logic             write_macro;
  logic [7:0]       write_line;
  logic [127:0]     write_data;

  logic             read_valid;
  logic             read_macro;
  logic [7:0]       read_line;
  logic [3:0]       read_end;
  logic             read_credit;

  logic [5:0]       fill_prim_length;
  logic [3:0]       fill_prim_end;
  logic [6:0]       fill_bin_length;
  logic [3:0]       fill_bin_end;
  logic [2:0]       fill_batch_length;
  logic [3:0]       fill_batch_end;
  logic [3:0]       fill_tile_length;
  logic [3:0]       fill_tile_end;
  logic [7:0][12:0] fill_run_batch;
  logic [7:0][4:0]  fill_run_index;
  logic [7:0][5:0]  fill_run_length;
  logic [7:0]       fill_run_whole;

  logic [1:0]       macro_enable;
  logic [1:0]       macro_write;
  logic [7:0]       macro_line [2];
  logic [127:0]     macro_data [2];
  logic             beats_empty;

  pa_staging_fill #(
    .PRIM_REGION  (PrimRegion),
    .PRIM_SIZE    (PrimSize),
    .BIN_REGION   (BinRegion),
    .BIN_SIZE     (BinSize),
    .BATCH_REGION (BatchRegion),
    .BATCH_SIZE   (BatchSize),
    .TILE_REGION  (TileRegion),
    .TILE_SIZE    (TileSize)
  ) u_fill (
    .clk                 (clk),
    .rst_n               (rst_n),
    .prim_line_valid     (prim_line_valid),
    .prim_line_data      (prim_line_data),
    .prim_line_end       (prim_line_end),
    .prim_line_grant     (prim_line_grant),
    .bin_line_valid      (bin_line_valid),
    .bin_line_data       (bin_line_data),
    .bin_line_end        (bin_line_end),
    .bin_line_grant      (bin_line_grant),
    .position_line_valid (position_line_valid),
    .position_line_slice (position_line_slice),
    .position_line_batch (position_line_batch),
    .position_line_index (position_line_index),
    .position_line_whole (position_line_whole),
    .position_line_data  (position_line_data),
    .position_line_grant (position_line_grant),
    .batch_line_valid    (batch_line_valid),
    .batch_line_data     (batch_line_data),
    .batch_line_end      (batch_line_end),
    .batch_line_grant    (batch_line_grant),
    .tile_line_valid     (tile_line_valid),
    .tile_line_data      (tile_line_data),
    .tile_line_end       (tile_line_end),
    .tile_line_grant     (tile_line_grant),
    .swap                (swap),
    .write_target        (fill_macro ^ swap),
    .fill_any            (fill_any),
    .write_valid         (write_valid),
    .write_macro         (write_macro),
    .write_line          (write_line),
    .write_data          (write_data),
    .prim_length         (fill_prim_length),
    .prim_end            (fill_prim_end),
    .bin_length          (fill_bin_length),
    .bin_end             (fill_bin_end),
    .batch_length        (fill_batch_length),
    .batch_end           (fill_batch_end),
    .tile_length         (fill_tile_length),
    .tile_end            (fill_tile_end),
    .run_batch           (fill_run_batch),
    .run_index           (fill_run_index),
    .run_length          (fill_run_length),
    .run_whole           (fill_run_whole)
  );

  // the filling macro closes as soon as the other has issued its last read,
  // which keeps the record latency short; with late responses the drain
  // slows down and the filling macro collects longer runs
  assign swap = drain_idle && fill_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_macro <= 1'b0;
    end else if (swap) begin
      fill_macro <= !fill_macro;
    end
  end

  pa_staging_drain #(
    .PRIM_REGION  (PrimRegion),
    .BIN_REGION   (BinRegion),
    .BATCH_REGION (BatchRegion),
    .TILE_REGION  (TileRegion)
  ) u_drain (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .swap              (swap),
    .drain_macro       (!fill_macro),
    .restart           (restart),
    .drain_idle        (drain_idle),
    .fill_prim_length  (fill_prim_length),
    .fill_prim_end     (fill_prim_end),
    .fill_bin_length   (fill_bin_length),
    .fill_bin_end      (fill_bin_end),
    .fill_batch_length (fill_batch_length),
    .fill_batch_end    (fill_batch_end),
    .fill_tile_length  (fill_tile_length),
    .fill_tile_end     (fill_tile_end),
    .fill_run_batch    (fill_run_batch),
    .fill_run_index    (fill_run_index),
    .fill_run_length   (fill_run_length),
    .fill_run_whole    (fill_run_whole),
    .pos_base          (pos_base),
    .prim_base         (prim_base),
    .bin_base          (bin_base),
    .batch_base        (batch_base),
    .tile_base         (tile_base),
    .burst_valid       (burst_valid),
    .burst_ready       (burst_ready),
    .burst_address     (burst_address),
    .burst_length      (burst_length),
    .read_credit       (read_credit),
    .read_valid        (read_valid),
    .read_macro        (read_macro),
    .read_line         (read_line),
    .read_end          (read_end)
  );

  // macros; a write and a read never meet in one macro: its reads start four
  // cycles after its last write, and its first write lands at the edge that
  // takes the data of its last read into the beat queue
  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign macro_write[m]  = write_valid && write_macro == 1'(m);
    assign macro_enable[m] = macro_write[m] || (read_valid && read_macro == 1'(m));
    assign macro_line[m]   = macro_write[m] ? write_line : read_line;

    pa_sram_256x128 u_macro (
      .clk   (clk),
      .ce    (macro_enable[m]),
      .we    (macro_write[m]),
      .addr  (macro_line[m]),
      .wdata (write_data),
      .rdata (macro_data[m])
    );
  end

  pa_staging_beats u_beats (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_valid  (read_valid),
    .read_macro  (read_macro),
    .read_end    (read_end),
    .macro0_data (macro_data[0]),
    .macro1_data (macro_data[1]),
    .read_credit (read_credit),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_strobe (beat_strobe),
    .empty       (beats_empty)
  );

  assign empty = !fill_any && drain_idle && beats_empty;

endmodule
