`timescale 1ns/1ps

module pa_slice_reset_tb;

  localparam realtime CLK_PERIOD = 1.0;
  localparam int RESET_CYCLES = 4;
  // the check starts ten core cycles after the last reset input rises, by when the synchronizers and
  // the boundary registers have carried the reset to every port register
  localparam int SETTLE_CYCLES = 10;
  localparam int IDLE_CYCLES = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  wire vtx_ready;
  wire idx_ready;
  wire prim_valid;
  wire [159:0] prim_data;
  wire pos_valid;
  wire [63:0] pos_data;
  wire pos_last;
  wire status_idle;
  wire [3:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // data inputs stay unknown while their valid is low
  pa_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .vtx_valid      (1'b0),
    .vtx_ready      (vtx_ready),
    .vtx_data       (256'bx),
    .vtx_last       (1'bx),
    .idx_valid      (1'b0),
    .idx_ready      (idx_ready),
    .idx_data       (32'bx),
    .prim_valid     (prim_valid),
    .prim_ready     (1'b1),
    .prim_data      (prim_data),
    .pos_valid      (pos_valid),
    .pos_ready      (1'b1),
    .pos_data       (pos_data),
    .pos_last       (pos_last),
    .cfg_cull_back  (1'b0),
    .cfg_front_ccw  (1'b0),
    .cfg_tile_shift (2'b00),
    .status_idle    (status_idle),
    .scan_in        (4'b0000),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .scan_mode      (1'b0)
  );

  // control outputs, each of which must be known once the reset has acted
  localparam int CONTROLS = 5;
  wire [CONTROLS-1:0] control = {vtx_ready, idx_ready, prim_valid, pos_valid, status_idle};
  localparam string CONTROL_NAMES [CONTROLS-1:0] = '{
    "vtx_ready", "idx_ready", "prim_valid", "pos_valid", "status_idle"};

  // data outputs, each known whenever its valid is high; pos_last travels with the record
  localparam int QUALIFIED = 2;
  wire [QUALIFIED-1:0] qualifier = {prim_valid, pos_valid};
  wire [QUALIFIED-1:0] qualified_unknown = {$isunknown(prim_data), $isunknown({pos_data, pos_last})};
  localparam string QUALIFIED_NAMES [QUALIFIED-1:0] = '{"prim_data by prim_valid", "pos_data and pos_last by pos_valid"};

  `include "reset_checks.svh"

  // the slice's reset comes synchronized from the top, low for the minimum of four cycles
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    released = $realtime;
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    finish_checks();
  end

endmodule
