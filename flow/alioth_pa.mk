# floorplan
export CORE_UTILIZATION = 52
export CORE_MARGIN = 0.27
export SLICE_CHANNEL = 10
export SLICE_CHANNEL_MAX = 12
export SIDE_MARGIN = 5
# the slices stand 6.2 um below the north edge: their 2 um halo, then a band of rows under the stream ports
# for the ports' buffers
export NORTH_GAP = 6.2
export STRIP_MIN = 92
export MEMORY_EDGE = 1
export MEMORY_CHANNEL = 15
export MACRO_ROW_GAP = 1.08
export MACRO_HALO = 2
export PLACE_SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export PIN_MARGIN = 1
export CLOCK_PIN_GAP = 1
export WEST_END_WIDTH = 30
export REGION_DENSITY = 0.5
export WEST_END_CELLS = u_register_bridge.* u_register_file.* u_shift_clock_divider.* u_register_reset_sync.* u_register_reset_core_sync.* u_register_clock_mux.*
export BELOW_SLICE_CELLS = u_merge.g_slice[INDEX].* u_position_intake.g_slice[INDEX].*
# the band holds each slice's handshake register and the clock buffers that the repair on the routes puts
# ahead of it (block_leaves.tcl)
export BAND_CELLS = u_vertex_handshakeINDEX.* eco_clkbuf_bandINDEX_*
export PORT_BUFFER_REACH = 5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# spare cells, in groups on a grid over the strip, inserted after global placement; gaps between macros up to
# SPARE_CHANNEL_MAX wide are channels and hold none
export SPARE_MIX = SDFHx1_ASAP7_75t_R:3 OA332x1_ASAP7_75t_L:4 INVx1_ASAP7_75t_L:4 AO32x1_ASAP7_75t_L:3 \
  AO21x1_ASAP7_75t_L:2 OA22x2_ASAP7_75t_L:1 OR2x2_ASAP7_75t_L:1 OA211x2_ASAP7_75t_L:1 NAND2x1_ASAP7_75t_L:1 \
  NOR2x1_ASAP7_75t_L:1 AND2x2_ASAP7_75t_L:1 AND3x1_ASAP7_75t_L:1 OAI21x1_ASAP7_75t_L:1 OA331x1_ASAP7_75t_L:1 \
  OR3x1_ASAP7_75t_L:1 OR4x1_ASAP7_75t_L:1
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_PITCH = 36
export SPARE_REACH = 30
export SPARE_REACH_MARGIN = 4
export SPARE_SAMPLE_STEP = 2
export SPARE_ROW_WIDTH = 8
export SPARE_CHANNEL_MAX = 20
export REVISION_TIES = u_register_file.u_revision_bit*.u_tie

# scan
export SCAN_CHAINS = 4
export SCAN_NOT_LAST = *sync.stage1*
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 24
# the scan inputs are constrained on the core clock, so each chain starts with a flop on that clock's tree
export SCAN_HEAD_CLOCK = u_core_clock_mux.u_mux

# power grid
export PDN_M5_PITCH = 4.32
export PDN_M6_PITCH = 4.32
# the mesh pitch is 50 / 4.5 um. M9 takes half of it, so that every pad of either net lies over two or
# three of its straps: at the full pitch the pads of every other row of the checkerboard met only one
export PDN_MESH_PITCH = 11.11
export PDN_M9_PITCH = 5.555
export PDN_MESH_WIDTH = 1.6
export PDN_CUT_PITCH = 0.114
# V6 cuts keep 45 nm between them
export PDN_LOW_CUT_PITCH = 0.078
export PDN_M7_WIDTH = 0.544
export BUMP_PITCH = 50
export BUMP_PAD = 16

# placement
export PLACE_DENSITY = 0.62
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASR* DHL*
export PLACE_SETUP_MARGIN = 10

# clock tree
export CLOCK_PORT = clk
export PORT_BUFFER = BUFx4_ASAP7_75t_R
export CLOCK_MUX_CELLS = u_slice_clock_mux*.u_mux u_core_clock_mux.u_mux u_register_clock_mux.u_mux
export CLOCK_DIVIDER_CELLS = u_shift_clock_divider.*
export CLOCK_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
  BUFx24_ASAP7_75t_L
export MACRO_CLOCK_PIN = clk
export CLOCK_WIRE_LAYER = M5
export CLOCK_TRUNK_LAYERS = M6-M7
export CTS_MAX_SKEW = 50
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export MACRO_CLOCK_REACH = 25
export MACRO_CLOCK_LEAD = 25
export MACRO_CLOCK_TAP_DISTANCE = 120
# the slice's registers arrive 148 to 234 ps after its clock pin at SS and 77 to 129 ps at FF, by the slice's
# own clock check; its pin is aimed so that this window covers the top's own sinks, at SS and FF
export CLOCK_BLOCK_INSERTION = 196 103
export SETUP_MARGIN = 10
export HOLD_MARGIN = 10
export HOLD_DELAY_CELLS = HB*xp67_ASAP7_75t_*

# routing
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTING_ADJUSTMENT = 0.1

# timing repair on the routed database, with a small hold margin, since extracted routes leave little error
export ECO_HOLD_MARGIN = 5
# func cuts the resets, times the vertex valid inputs from the core clock and gives the scan inputs a
# stand-in budget, so their hold is repaired in capture as well
export ECO_TEST_MODE = capture
export ECO_TEST_PORTS = rst_n por_n reg_rst_n vtx*_valid scan_in*
export ECO_CROSSING_CLOCKS = shift_clk0_bridge shift_clk0_core shift_clk0_core shift_clk0_bridge
export ECO_CROSSING_HOLD_MARGIN = 10

# fill
export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# power estimate; the SRAM figures are the estimated ones for IR analysis, in mW at 1 GHz
export POWER_STAGE = 3_3_detail_place
export POWER_TOGGLE_RATE = 0.2
export POWER_MACRO_MW = fakeram_256x64 1.5 fakeram_256x128 2.5
export BUMP_MAP = flow/alioth_pa.bumps.toml
