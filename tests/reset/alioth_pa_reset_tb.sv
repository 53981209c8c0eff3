`timescale 1ns/1ps

module alioth_pa_reset_tb;

  localparam realtime CLK_PERIOD = 1.0;
  localparam realtime REG_CLK_PERIOD = 5.0;
  localparam realtime TEST_CLK_PERIOD = 2.5;
  localparam int RESET_CYCLES = 4;
  // the check starts ten core cycles after the last reset input rises, by when the synchronizers and
  // the boundary registers have carried the reset to every port register
  localparam int SETTLE_CYCLES = 10;
  localparam int IDLE_CYCLES = 300;
  localparam int ACCESS_TIMEOUT = 200;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b0;
  logic por_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [3:0] vtx_valid = '0;
  wire [3:0] vtx_ready;
  logic [255:0] vtx_data [4];
  logic [3:0] vtx_last = 'x;
  logic [3:0] idx_valid = '0;
  wire [3:0] idx_ready;
  logic [31:0] idx_data [4];

  wire axi_awvalid;
  wire [31:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire axi_wvalid;
  wire [127:0] axi_wdata;
  wire [15:0] axi_wstrb;
  wire axi_wlast;
  wire axi_bready;

  logic csr_req = 1'b0;
  logic csr_write = 1'bx;
  logic [7:0] csr_addr = 'x;
  logic [31:0] csr_wdata = 'x;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire [3:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  always #(TEST_CLK_PERIOD / 2) test_clk = ~test_clk;

  // data inputs stay unknown while their valid is low
  initial begin
    for (int slice = 0; slice < 4; slice++) begin
      vtx_data[slice] = 'x;
      idx_data[slice] = 'x;
    end
  end

  alioth_pa dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .por_n       (por_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .test_clk    (test_clk),
    .vtx0_valid  (vtx_valid[0]),
    .vtx0_ready  (vtx_ready[0]),
    .vtx0_data   (vtx_data[0]),
    .vtx0_last   (vtx_last[0]),
    .idx0_valid  (idx_valid[0]),
    .idx0_ready  (idx_ready[0]),
    .idx0_data   (idx_data[0]),
    .vtx1_valid  (vtx_valid[1]),
    .vtx1_ready  (vtx_ready[1]),
    .vtx1_data   (vtx_data[1]),
    .vtx1_last   (vtx_last[1]),
    .idx1_valid  (idx_valid[1]),
    .idx1_ready  (idx_ready[1]),
    .idx1_data   (idx_data[1]),
    .vtx2_valid  (vtx_valid[2]),
    .vtx2_ready  (vtx_ready[2]),
    .vtx2_data   (vtx_data[2]),
    .vtx2_last   (vtx_last[2]),
    .idx2_valid  (idx_valid[2]),
    .idx2_ready  (idx_ready[2]),
    .idx2_data   (idx_data[2]),
    .vtx3_valid  (vtx_valid[3]),
    .vtx3_ready  (vtx_ready[3]),
    .vtx3_data   (vtx_data[3]),
    .vtx3_last   (vtx_last[3]),
    .idx3_valid  (idx_valid[3]),
    .idx3_ready  (idx_ready[3]),
    .idx3_data   (idx_data[3]),
    .axi_awvalid (axi_awvalid),
    .axi_awready (1'b1),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b1),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (1'b0),
    .axi_bready  (axi_bready),
    .axi_bresp   (2'bxx),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .scan_in     (4'b0000),
    .scan_out    (scan_out),
    .scan_en     (1'b0),
    .scan_mode   (1'b0)
  );

  // control outputs, each of which must be known once the reset has acted
  localparam int CONTROLS = 12;
  wire [CONTROLS-1:0] control = {vtx_ready, idx_ready, axi_awvalid, axi_wvalid, axi_bready, csr_ack};
  localparam string CONTROL_NAMES [CONTROLS-1:0] = '{
    "vtx3_ready", "vtx2_ready", "vtx1_ready", "vtx0_ready", "idx3_ready", "idx2_ready", "idx1_ready",
    "idx0_ready", "axi_awvalid", "axi_wvalid", "axi_bready", "csr_ack"};

  // data outputs, each known whenever its valid is high; wlast is part of the write payload
  localparam int QUALIFIED = 4;
  wire [QUALIFIED-1:0] qualifier = {axi_awvalid, axi_awvalid, axi_wvalid, csr_ack};
  wire [QUALIFIED-1:0] qualified_unknown = {$isunknown(axi_awaddr), $isunknown(axi_awlen),
                                            $isunknown({axi_wdata, axi_wstrb, axi_wlast}), $isunknown(csr_rdata)};
  localparam string QUALIFIED_NAMES [QUALIFIED-1:0] = '{
    "axi_awaddr by axi_awvalid", "axi_awlen by axi_awvalid", "axi_wdata, axi_wstrb and axi_wlast by axi_wvalid",
    "csr_rdata by csr_ack"};

  `include "reset_checks.svh"

  initial begin
    // power-on: every reset low together for its minimum of four cycles of its own clock
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    por_n = 1'b1;
    rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    released = $realtime;

    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // one register read of the identification register, four-phase on reg_clk
    @(negedge reg_clk);
    csr_write = 1'b0;
    csr_addr = 8'h00;
    csr_req = 1'b1;
    for (int cycle = 0; cycle < ACCESS_TIMEOUT && csr_ack !== 1'b1; cycle++) begin
      @(negedge reg_clk);
    end
    access = csr_ack === 1'b1 ? "acknowledged" : "timed out";
    csr_req = 1'b0;
    csr_write = 1'bx;
    csr_addr = 'x;
    for (int cycle = 0; cycle < ACCESS_TIMEOUT && csr_ack !== 1'b0; cycle++) begin
      @(negedge reg_clk);
    end
    if (csr_ack !== 1'b0) begin
      access = "timed out";
    end
    repeat (20) @(posedge clk);
    finish_checks();
  end

endmodule
