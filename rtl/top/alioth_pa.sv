module alioth_pa #(
  parameter int TILE_BANKS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         por_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         test_clk,

  input  logic         vtx0_valid,
  output logic         vtx0_ready,
  input  logic [255:0] vtx0_data,
  input  logic         vtx0_last,
  input  logic         idx0_valid,
  output logic         idx0_ready,
  input  logic [31:0]  idx0_data,

  input  logic         vtx1_valid,
  output logic         vtx1_ready,
  input  logic [255:0] vtx1_data,
  input  logic         vtx1_last,
  input  logic         idx1_valid,
  output logic         idx1_ready,
  input  logic [31:0]  idx1_data,

  input  logic         vtx2_valid,
  output logic         vtx2_ready,
  input  logic [255:0] vtx2_data,
  input  logic         vtx2_last,
  input  logic         idx2_valid,
  output logic         idx2_ready,
  input  logic [31:0]  idx2_data,

  input  logic         vtx3_valid,
  output logic         vtx3_ready,
  input  logic [255:0] vtx3_data,
  input  logic         vtx3_last,
  input  logic         idx3_valid,
  output logic         idx3_ready,
  input  logic [31:0]  idx3_data,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,

  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic         scan_en,
  input  logic         scan_mode
);

  localparam int LANES = TILE_BANKS / 2;

  // shift clocks
  logic [3:0] shift_clk;

  pa_shift_clock_divider u_shift_clock_divider (
    .test_clk   (test_clk),
    .scan_mode  (scan_mode),
    .shift_clk0 (shift_clk[0]),
    .shift_clk1 (shift_clk[1]),
    .shift_clk2 (shift_clk[2]),
    .shift_clk3 (shift_clk[3])
  );

  // clock selection by mode
  logic       core_clk;
  logic       register_clk;
  logic [3:0] slice_clk;

  pa_clock_mux u_slice_clock_mux0 (
    .clk0    (clk),
    .clk1    (shift_clk[0]),
    .select  (scan_mode),
    .clk_out (slice_clk[0])
  );

  pa_clock_mux u_slice_clock_mux1 (
    .clk0    (clk),
    .clk1    (shift_clk[1]),
    .select  (scan_mode),
    .clk_out (slice_clk[1])
  );

  pa_clock_mux u_slice_clock_mux2 (
    .clk0    (clk),
    .clk1    (shift_clk[2]),
    .select  (scan_mode),
    .clk_out (slice_clk[2])
  );

  pa_clock_mux u_slice_clock_mux3 (
    .clk0    (clk),
    .clk1    (shift_clk[3]),
    .select  (scan_mode),
    .clk_out (slice_clk[3])
  );

  pa_clock_mux u_core_clock_mux (
    .clk0    (clk),
    .clk1    (shift_clk[0]),
    .select  (scan_mode),
    .clk_out (core_clk)
  );

  pa_clock_mux u_register_clock_mux (
    .clk0    (reg_clk),
    .clk1    (shift_clk[0]),
    .select  (scan_mode),
    .clk_out (register_clk)
  );

  // reset synchronizers
  logic reset_sync_n;
  logic power_on_reset_n;
  logic register_reset_n;
  logic register_reset_core_n;

  pa_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reset_sync_n)
  );

  pa_reset_sync u_power_on_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (por_n),
    .scan_mode (scan_mode),
    .rst_n_out (power_on_reset_n)
  );

  pa_reset_sync u_register_reset_sync (
    .clk       (register_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (register_reset_n)
  );

  pa_reset_sync u_register_reset_core_sync (
    .clk       (core_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (register_reset_core_n)
  );

  // slice connections
  logic [3:0]        slice_reset_n;
  logic [3:0]        vertex_valid;
  logic [3:0]        vertex_ready;
  logic [3:0]        vertex_accepted;
  logic [3:0]        slice_prim_valid;
  logic [3:0]        slice_prim_ready;
  logic [3:0][159:0] slice_prim_data;
  logic [3:0]        slice_pos_valid;
  logic [3:0]        slice_pos_ready;
  logic [3:0][63:0]  slice_pos_data;
  logic [3:0]        slice_pos_last;
  logic [3:0]        slice_idle;

  logic              cfg_cull_back;
  logic              cfg_front_ccw;
  logic [1:0]        cfg_tile_shift;

  // chains are stitched after placement, with lockup latches at the phase
  // crossings, so the scan ports stay open here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][3:0] slice_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign vertex_valid = {vtx3_valid, vtx2_valid, vtx1_valid, vtx0_valid};
  assign vertex_ready = {vtx3_ready, vtx2_ready, vtx1_ready, vtx0_ready};

  pa_slice u_slice0 (
    .clk            (slice_clk[0]),
    .rst_n          (slice_reset_n[0]),
    .vtx_valid      (vtx0_valid),
    .vtx_ready      (vtx0_ready),
    .vtx_data       (vtx0_data),
    .vtx_last       (vtx0_last),
    .idx_valid      (idx0_valid),
    .idx_ready      (idx0_ready),
    .idx_data       (idx0_data),
    .prim_valid     (slice_prim_valid[0]),
    .prim_ready     (slice_prim_ready[0]),
    .prim_data      (slice_prim_data[0]),
    .pos_valid      (slice_pos_valid[0]),
    .pos_ready      (slice_pos_ready[0]),
    .pos_data       (slice_pos_data[0]),
    .pos_last       (slice_pos_last[0]),
    .cfg_cull_back  (cfg_cull_back),
    .cfg_front_ccw  (cfg_front_ccw),
    .cfg_tile_shift (cfg_tile_shift),
    .status_idle    (slice_idle[0]),
    .scan_in        (4'b0000),
    .scan_out       (slice_scan_out[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode)
  );

  pa_slice u_slice1 (
    .clk            (slice_clk[1]),
    .rst_n          (slice_reset_n[1]),
    .vtx_valid      (vtx1_valid),
    .vtx_ready      (vtx1_ready),
    .vtx_data       (vtx1_data),
    .vtx_last       (vtx1_last),
    .idx_valid      (idx1_valid),
    .idx_ready      (idx1_ready),
    .idx_data       (idx1_data),
    .prim_valid     (slice_prim_valid[1]),
    .prim_ready     (slice_prim_ready[1]),
    .prim_data      (slice_prim_data[1]),
    .pos_valid      (slice_pos_valid[1]),
    .pos_ready      (slice_pos_ready[1]),
    .pos_data       (slice_pos_data[1]),
    .pos_last       (slice_pos_last[1]),
    .cfg_cull_back  (cfg_cull_back),
    .cfg_front_ccw  (cfg_front_ccw),
    .cfg_tile_shift (cfg_tile_shift),
    .status_idle    (slice_idle[1]),
    .scan_in        (4'b0000),
    .scan_out       (slice_scan_out[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode)
  );

  pa_slice u_slice2 (
    .clk            (slice_clk[2]),
    .rst_n          (slice_reset_n[2]),
    .vtx_valid      (vtx2_valid),
    .vtx_ready      (vtx2_ready),
    .vtx_data       (vtx2_data),
    .vtx_last       (vtx2_last),
    .idx_valid      (idx2_valid),
    .idx_ready      (idx2_ready),
    .idx_data       (idx2_data),
    .prim_valid     (slice_prim_valid[2]),
    .prim_ready     (slice_prim_ready[2]),
    .prim_data      (slice_prim_data[2]),
    .pos_valid      (slice_pos_valid[2]),
    .pos_ready      (slice_pos_ready[2]),
    .pos_data       (slice_pos_data[2]),
    .pos_last       (slice_pos_last[2]),
    .cfg_cull_back  (cfg_cull_back),
    .cfg_front_ccw  (cfg_front_ccw),
    .cfg_tile_shift (cfg_tile_shift),
    .status_idle    (slice_idle[2]),
    .scan_in        (4'b0000),
    .scan_out       (slice_scan_out[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode)
  );

  pa_slice u_slice3 (
    .clk            (slice_clk[3]),
    .rst_n          (slice_reset_n[3]),
    .vtx_valid      (vtx3_valid),
    .vtx_ready      (vtx3_ready),
    .vtx_data       (vtx3_data),
    .vtx_last       (vtx3_last),
    .idx_valid      (idx3_valid),
    .idx_ready      (idx3_ready),
    .idx_data       (idx3_data),
    .prim_valid     (slice_prim_valid[3]),
    .prim_ready     (slice_prim_ready[3]),
    .prim_data      (slice_prim_data[3]),
    .pos_valid      (slice_pos_valid[3]),
    .pos_ready      (slice_pos_ready[3]),
    .pos_data       (slice_pos_data[3]),
    .pos_last       (slice_pos_last[3]),
    .cfg_cull_back  (cfg_cull_back),
    .cfg_front_ccw  (cfg_front_ccw),
    .cfg_tile_shift (cfg_tile_shift),
    .status_idle    (slice_idle[3]),
    .scan_in        (4'b0000),
    .scan_out       (slice_scan_out[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode)
  );
  // reset sequencing and flush
  logic       core_reset_n;
  logic       axi_reset_request;
  logic       axi_reset_done;
  logic       axi_hard_reset;
  logic       flush_request;
  logic       merge_idle;
  logic       merge_stopped;
  logic       intake_idle;
  logic       binner_idle;
  logic       dump_start;
  logic       dump_done;
  logic       frame_end;
  logic       output_drained;
  logic       frame_restart;
  logic       flush_done;
  logic       flushing;
  logic       busy;
  logic [31:0] frame_cycles;

  pa_frame_control u_frame_control (
    .clk               (core_clk),
    .reset_n           (reset_sync_n),
    .power_on_reset_n  (power_on_reset_n),
    .core_reset_n      (core_reset_n),
    .slice_reset_n     (slice_reset_n),
    .axi_reset_request (axi_reset_request),
    .axi_reset_done    (axi_reset_done),
    .axi_hard_reset    (axi_hard_reset),
    .vertex_accepted   (vertex_accepted),
    .flush_request     (flush_request),
    .slice_idle        (slice_idle),
    .merge_idle        (merge_idle),
    .merge_stopped     (merge_stopped),
    .intake_idle       (intake_idle),
    .binner_idle       (binner_idle),
    .dump_start        (dump_start),
    .dump_done         (dump_done),
    .frame_end         (frame_end),
    .output_drained    (output_drained),
    .frame_restart     (frame_restart),
    .flush_done        (flush_done),
    .flushing          (flushing),
    .busy              (busy),
    .frame_cycles      (frame_cycles)
  );

  // each slice's vertex handshake is sampled on that slice's own clock, beside the slice, so that in the
  // test modes the port and its register share a phase and the frame control takes it a phase later
  pa_vertex_handshake u_vertex_handshake0 (
    .clk             (slice_clk[0]),
    .reset_n         (core_reset_n),
    .vertex_valid    (vertex_valid[0]),
    .vertex_ready    (vertex_ready[0]),
    .vertex_accepted (vertex_accepted[0])
  );

  pa_vertex_handshake u_vertex_handshake1 (
    .clk             (slice_clk[1]),
    .reset_n         (core_reset_n),
    .vertex_valid    (vertex_valid[1]),
    .vertex_ready    (vertex_ready[1]),
    .vertex_accepted (vertex_accepted[1])
  );

  pa_vertex_handshake u_vertex_handshake2 (
    .clk             (slice_clk[2]),
    .reset_n         (core_reset_n),
    .vertex_valid    (vertex_valid[2]),
    .vertex_ready    (vertex_ready[2]),
    .vertex_accepted (vertex_accepted[2])
  );

  pa_vertex_handshake u_vertex_handshake3 (
    .clk             (slice_clk[3]),
    .reset_n         (core_reset_n),
    .vertex_valid    (vertex_valid[3]),
    .vertex_ready    (vertex_ready[3]),
    .vertex_accepted (vertex_accepted[3])
  );

  // register port
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  pa_register_bridge u_register_bridge (
    .register_clk          (register_clk),
    .register_reset_n      (register_reset_n),
    .csr_req               (csr_req),
    .csr_write             (csr_write),
    .csr_addr              (csr_addr),
    .csr_wdata             (csr_wdata),
    .csr_ack               (csr_ack),
    .csr_rdata             (csr_rdata),
    .core_clk              (core_clk),
    .register_reset_core_n (register_reset_core_n),
    .core_running          (core_reset_n),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_write_data     (access_write_data),
    .access_read_data      (access_read_data)
  );

  logic        batch_full_set;
  logic        prim_full_set;
  logic        bin_full;
  logic        axi_error;
  logic [20:0] prim_count;
  logic [12:0] batch_count;
  logic [26:0] bin_units;
  logic [31:0] pos_base;
  logic [31:0] prim_base;
  logic [31:0] bin_base;
  logic [31:0] batch_base;
  logic [31:0] tile_base;
  logic [12:0] batch_limit;
  logic [20:0] prim_limit;
  logic [26:0] bin_limit;

  pa_register_file u_register_file (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .flush_request     (flush_request),
    .busy              (busy),
    .flushing          (flushing),
    .frame_restart     (frame_restart),
    .flush_done        (flush_done),
    .batch_full_set    (batch_full_set),
    .prim_full_set     (prim_full_set),
    .bin_full          (bin_full),
    .axi_error         (axi_error),
    .prim_count        (prim_count),
    .batch_count       (batch_count),
    .bin_units         (bin_units),
    .frame_cycles      (frame_cycles),
    .cfg_cull_back     (cfg_cull_back),
    .cfg_front_ccw     (cfg_front_ccw),
    .cfg_tile_shift    (cfg_tile_shift),
    .pos_base          (pos_base),
    .prim_base         (prim_base),
    .bin_base          (bin_base),
    .batch_base        (batch_base),
    .tile_base         (tile_base),
    .batch_limit       (batch_limit),
    .prim_limit        (prim_limit),
    .bin_limit         (bin_limit)
  );

  // merge
  logic        binner_prim_valid;
  logic        binner_prim_ready;
  logic        output_prim_valid;
  logic        output_prim_ready;
  logic [19:0] prim_number;
  logic [1:0]  prim_type;
  logic        prim_clip;
  logic        prim_negative_area;
  logic [5:0]  prim_slot0;
  logic [5:0]  prim_slot1;
  logic [5:0]  prim_slot2;
  logic [4:0]  prim_tile_x0;
  logic [4:0]  prim_tile_y0;
  logic [4:0]  prim_tile_x1;
  logic [4:0]  prim_tile_y1;
  logic [15:0] prim_x0;
  logic [15:0] prim_y0;
  logic [15:0] prim_x1;
  logic [15:0] prim_y1;
  logic [15:0] prim_x2;
  logic [15:0] prim_y2;
  logic        batch_valid;
  logic        batch_ready;
  logic [12:0] batch_number;
  logic [20:0] batch_first_prim;

  pa_merge u_merge (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .slice_prim_valid   (slice_prim_valid),
    .slice_prim_ready   (slice_prim_ready),
    .slice_prim_data    (slice_prim_data),
    .binner_prim_valid  (binner_prim_valid),
    .binner_prim_ready  (binner_prim_ready),
    .output_prim_valid  (output_prim_valid),
    .output_prim_ready  (output_prim_ready),
    .prim_number        (prim_number),
    .prim_type          (prim_type),
    .prim_clip          (prim_clip),
    .prim_negative_area (prim_negative_area),
    .prim_slot0         (prim_slot0),
    .prim_slot1         (prim_slot1),
    .prim_slot2         (prim_slot2),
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
    .batch_valid        (batch_valid),
    .batch_ready        (batch_ready),
    .batch_number       (batch_number),
    .batch_first_prim   (batch_first_prim),
    .batch_limit        (batch_limit),
    .prim_limit         (prim_limit),
    .bin_full           (bin_full),
    .frame_restart      (frame_restart),
    .batch_full_set     (batch_full_set),
    .prim_full_set      (prim_full_set),
    .merge_stopped      (merge_stopped),
    .merge_idle         (merge_idle),
    .prim_count         (prim_count),
    .batch_count        (batch_count)
  );

  // position intake
  logic        position_valid;
  logic        position_ready;
  logic [1:0]  position_slice;
  logic [12:0] position_batch;
  logic [5:0]  position_slot;
  logic [63:0] position_data;

  pa_position_intake u_position_intake (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .slice_pos_valid (slice_pos_valid),
    .slice_pos_ready (slice_pos_ready),
    .slice_pos_data  (slice_pos_data),
    .slice_pos_last  (slice_pos_last),
    .position_valid  (position_valid),
    .position_ready  (position_ready),
    .position_slice  (position_slice),
    .position_batch  (position_batch),
    .position_slot   (position_slot),
    .position_data   (position_data),
    .batch_limit     (batch_limit),
    .merge_stopped   (merge_stopped),
    .frame_restart   (frame_restart),
    .intake_idle     (intake_idle)
  );

  // binner and tile state
  logic [LANES-1:0]       entry_valid;
  logic [LANES-1:0]       entry_long;
  logic [LANES-1:0][47:0] entry_data;
  logic                   entry_ready;
  logic                   tile_valid;
  logic                   tile_ready;
  logic [9:0]             tile_index;
  logic [63:0]            tile_data;

  pa_binner #(
    .TILE_BANKS (TILE_BANKS)
  ) u_binner (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .prim_valid         (binner_prim_valid),
    .prim_ready         (binner_prim_ready),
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
    .entry_valid        (entry_valid),
    .entry_long         (entry_long),
    .entry_data         (entry_data),
    .entry_ready        (entry_ready),
    .binner_idle        (binner_idle),
    .bin_full           (bin_full),
    .bin_units          (bin_units),
    .bin_limit          (bin_limit),
    .cfg_tile_shift     (cfg_tile_shift),
    .dump_start         (dump_start),
    .tile_valid         (tile_valid),
    .tile_ready         (tile_ready),
    .tile_index         (tile_index),
    .tile_data          (tile_data),
    .dump_done          (dump_done),
    .frame_restart      (frame_restart)
  );

  // streams, staging and axi master
  pa_output #(
    .LANES (LANES)
  ) u_output (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .prim_valid         (output_prim_valid),
    .prim_ready         (output_prim_ready),
    .prim_number        (prim_number),
    .prim_type          (prim_type),
    .prim_clip          (prim_clip),
    .prim_slot0         (prim_slot0),
    .prim_slot1         (prim_slot1),
    .prim_slot2         (prim_slot2),
    .batch_valid        (batch_valid),
    .batch_ready        (batch_ready),
    .batch_number       (batch_number),
    .batch_first_prim   (batch_first_prim),
    .position_valid     (position_valid),
    .position_ready     (position_ready),
    .position_slice     (position_slice),
    .position_batch     (position_batch),
    .position_slot      (position_slot),
    .position_data      (position_data),
    .entry_valid        (entry_valid),
    .entry_long         (entry_long),
    .entry_data         (entry_data),
    .entry_ready        (entry_ready),
    .tile_valid         (tile_valid),
    .tile_ready         (tile_ready),
    .tile_index         (tile_index),
    .tile_data          (tile_data),
    .frame_end          (frame_end),
    .output_drained     (output_drained),
    .axi_error          (axi_error),
    .frame_restart      (frame_restart),
    .pos_base           (pos_base),
    .prim_base          (prim_base),
    .bin_base           (bin_base),
    .batch_base         (batch_base),
    .tile_base          (tile_base),
    .axi_reset_request  (axi_reset_request),
    .axi_reset_done     (axi_reset_done),
    .axi_hard_reset     (axi_hard_reset),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp)
  );

  assign scan_out = 4'b0000;

endmodule
