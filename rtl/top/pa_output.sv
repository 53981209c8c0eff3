module pa_output #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   prim_valid,
  output logic                   prim_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]            prim_number,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]             prim_type,
  input  logic                   prim_clip,
  input  logic [5:0]             prim_slot0,
  input  logic [5:0]             prim_slot1,
  input  logic [5:0]             prim_slot2,

  input  logic                   batch_valid,
  output logic                   batch_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]            batch_number,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [20:0]            batch_first_prim,

  input  logic                   position_valid,
  output logic                   position_ready,
  input  logic [1:0]             position_slice,
  input  logic [12:0]            position_batch,
  input  logic [5:0]             position_slot,
  input  logic [63:0]            position_data,

  input  logic [LANES-1:0]       entry_valid,
  input  logic [LANES-1:0]       entry_long,
  input  logic [LANES-1:0][47:0] entry_data,
  output logic                   entry_ready,

  input  logic                   tile_valid,
  output logic                   tile_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]             tile_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]            tile_data,

  input  logic                   frame_end,
  input  logic                   frame_restart,
  output logic                   output_drained,
  output logic                   axi_error,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            pos_base,
  input  logic [31:0]            prim_base,
  input  logic [31:0]            bin_base,
  input  logic [31:0]            batch_base,
  input  logic [31:0]            tile_base,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                   axi_reset_request,
  output logic                   axi_reset_done,
  input  logic                   axi_hard_reset,

  output logic                   axi_awvalid,
  input  logic                   axi_awready,
  output logic [31:0]            axi_awaddr,
  output logic [7:0]             axi_awlen,
  output logic                   axi_wvalid,
  input  logic                   axi_wready,
  output logic [127:0]           axi_wdata,
  output logic [15:0]            axi_wstrb,
  output logic                   axi_wlast,
  input  logic                   axi_bvalid,
  output logic                   axi_bready,
  input  logic [1:0]             axi_bresp
);

  localparam int EntryWidth = LANES * 50;

  logic                   flush;
  logic                   all_empty;

  logic                   prim_record_valid;
  logic                   prim_record_ready;
  logic [3:0]             prim_record_number;
  logic [20:0]            prim_record_data;
  logic                   prim_line_valid;
  logic [127:0]           prim_line_data;
  logic [3:0]             prim_line_end;
  logic                   prim_line_grant;
  logic                   prim_empty;

  logic                   batch_record_valid;
  logic                   batch_record_ready;
  logic [1:0]             batch_record_word;
  logic [20:0]            batch_record_first_prim;
  logic                   batch_line_valid;
  logic [127:0]           batch_line_data;
  logic [3:0]             batch_line_end;
  logic                   batch_line_grant;
  logic                   batch_empty;

  logic                   position_record_valid;
  logic                   position_record_ready;
  logic [1:0]             position_record_slice;
  logic [12:0]            position_record_batch;
  logic [5:0]             position_record_slot;
  logic [63:0]            position_record_data;
  logic                   position_line_valid;
  logic [1:0]             position_line_slice;
  logic [12:0]            position_line_batch;
  logic [4:0]             position_line_index;
  logic                   position_line_whole;
  logic [127:0]           position_line_data;
  logic                   position_line_grant;
  logic                   position_empty;

  logic                   entry_record_valid;
  logic                   entry_record_ready;
  logic [LANES-1:0]       entry_record_lane_valid;
  logic [LANES-1:0]       entry_record_long;
  logic [LANES-1:0][47:0] entry_record_data;
  logic                   bin_line_valid;
  logic [127:0]           bin_line_data;
  logic [3:0]             bin_line_end;
  logic                   bin_line_grant;
  logic                   bin_empty;

  logic                   tile_record_valid;
  logic                   tile_record_ready;
  logic                   tile_record_odd;
  logic [63:0]            tile_record_data;
  logic                   tile_line_valid;
  logic [127:0]           tile_line_data;
  logic [3:0]             tile_line_end;
  logic                   tile_line_grant;
  logic                   tile_empty;

  logic                   burst_valid;
  logic                   burst_ready;
  logic [31:4]            burst_address;
  logic [3:0]             burst_length;
  logic                   beat_valid;
  logic                   beat_ready;
  logic [127:0]           beat_data;
  logic [15:0]            beat_strobe;
  logic                   staging_empty;
  logic                   master_idle;

  // frame end: partial lines leave, then staging drains
  always_ff @(posedge clk) begin
    if (!rst_n || frame_restart) begin
      flush <= 1'b0;
    end else if (frame_end) begin
      flush <= 1'b1;
    end
  end

  assign all_empty = !prim_record_valid && prim_empty && !batch_record_valid && batch_empty &&
                     !position_record_valid && position_empty && !entry_record_valid && bin_empty &&
                     !tile_record_valid && tile_empty && staging_empty && master_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_drained <= 1'b0;
    end else begin
      output_drained <= flush && all_empty;
    end
  end

  // primitive records
  pa_stream_skid #(
    .WIDTH (25)
  ) u_prim_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (prim_valid),
    .in_ready  (prim_ready),
    .in_data   ({prim_number[3:0], prim_clip, prim_type, prim_slot2, prim_slot1, prim_slot0}),
    .out_valid (prim_record_valid),
    .out_ready (prim_record_ready),
    .out_data  ({prim_record_number, prim_record_data})
  );

  pa_stream_primitive u_prim_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .record_valid  (prim_record_valid),
    .record_ready  (prim_record_ready),
    .record_number (prim_record_number),
    .record_data   ({3'd0, prim_record_data}),
    .flush         (flush),
    .restart       (frame_restart),
    .line_valid    (prim_line_valid),
    .line_data     (prim_line_data),
    .line_end      (prim_line_end),
    .line_grant    (prim_line_grant),
    .empty         (prim_empty)
  );

  // batch table
  pa_stream_skid #(
    .WIDTH (23)
  ) u_batch_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (batch_valid),
    .in_ready  (batch_ready),
    .in_data   ({batch_number[1:0], batch_first_prim}),
    .out_valid (batch_record_valid),
    .out_ready (batch_record_ready),
    .out_data  ({batch_record_word, batch_record_first_prim})
  );

  pa_stream_batch u_batch_stream (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .record_valid      (batch_record_valid),
    .record_ready      (batch_record_ready),
    .record_word       (batch_record_word),
    .record_first_prim (batch_record_first_prim),
    .flush             (flush),
    .restart           (frame_restart),
    .line_valid        (batch_line_valid),
    .line_data         (batch_line_data),
    .line_end          (batch_line_end),
    .line_grant        (batch_line_grant),
    .empty             (batch_empty)
  );

  // position records
  pa_stream_skid #(
    .WIDTH (85)
  ) u_position_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (position_valid),
    .in_ready  (position_ready),
    .in_data   ({position_slice, position_batch, position_slot, position_data}),
    .out_valid (position_record_valid),
    .out_ready (position_record_ready),
    .out_data  ({position_record_slice, position_record_batch, position_record_slot, position_record_data})
  );

  pa_stream_position u_position_stream (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .record_valid (position_record_valid),
    .record_ready (position_record_ready),
    .record_slice (position_record_slice),
    .record_batch (position_record_batch),
    .record_slot  (position_record_slot),
    .record_data  (position_record_data),
    .flush        (flush),
    .restart      (frame_restart),
    .line_valid   (position_line_valid),
    .line_slice   (position_line_slice),
    .line_batch   (position_line_batch),
    .line_index   (position_line_index),
    .line_whole   (position_line_whole),
    .line_data    (position_line_data),
    .line_grant   (position_line_grant),
    .empty        (position_empty)
  );

  // bin entries
  pa_stream_skid #(
    .WIDTH (EntryWidth)
  ) u_entry_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (entry_valid != '0),
    .in_ready  (entry_ready),
    .in_data   ({entry_valid, entry_long, entry_data}),
    .out_valid (entry_record_valid),
    .out_ready (entry_record_ready),
    .out_data  ({entry_record_lane_valid, entry_record_long, entry_record_data})
  );

  pa_stream_bin #(
    .LANES (LANES)
  ) u_bin_stream (
    .clk               (clk),
    .rst_n             (rst_n),
    .record_valid      (entry_record_valid),
    .record_ready      (entry_record_ready),
    .record_lane_valid (entry_record_lane_valid),
    .record_long       (entry_record_long),
    .record_data       (entry_record_data),
    .flush             (flush),
    .restart           (frame_restart),
    .line_valid        (bin_line_valid),
    .line_data         (bin_line_data),
    .line_end          (bin_line_end),
    .line_grant        (bin_line_grant),
    .empty             (bin_empty)
  );

  // tile table
  pa_stream_skid #(
    .WIDTH (65)
  ) u_tile_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (tile_valid),
    .in_ready  (tile_ready),
    .in_data   ({tile_index[0], tile_data}),
    .out_valid (tile_record_valid),
    .out_ready (tile_record_ready),
    .out_data  ({tile_record_odd, tile_record_data})
  );

  pa_stream_tile u_tile_stream (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .record_valid (tile_record_valid),
    .record_ready (tile_record_ready),
    .record_odd   (tile_record_odd),
    .record_data  (tile_record_data),
    .flush        (flush),
    .restart      (frame_restart),
    .line_valid   (tile_line_valid),
    .line_data    (tile_line_data),
    .line_end     (tile_line_end),
    .line_grant   (tile_line_grant),
    .empty        (tile_empty)
  );

  // staging macros
  pa_staging u_staging (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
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
    .restart             (frame_restart),
    .pos_base            (pos_base[31:9]),
    .prim_base           (prim_base[31:4]),
    .bin_base            (bin_base[31:4]),
    .batch_base          (batch_base[31:4]),
    .tile_base           (tile_base[31:4]),
    .burst_valid         (burst_valid),
    .burst_ready         (burst_ready),
    .burst_address       (burst_address),
    .burst_length        (burst_length),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_data           (beat_data),
    .beat_strobe         (beat_strobe),
    .empty               (staging_empty)
  );

  // write master, outside the core reset
  pa_axi_master u_axi_master (
    .clk               (clk),
    .scan_en           (scan_en),
    .axi_hard_reset    (axi_hard_reset),
    .axi_reset_request (axi_reset_request),
    .axi_reset_done    (axi_reset_done),
    .axi_error         (axi_error),
    .idle              (master_idle),
    .burst_valid       (burst_valid),
    .burst_ready       (burst_ready),
    .burst_address     (burst_address),
    .burst_length      (burst_length),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_strobe       (beat_strobe),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp)
  );

endmodule
