# floorplan
export CORE_UTILIZATION = 52
export CORE_MARGIN = 0.27
export CHANNEL_WIDTH = 30
export CHANNEL_MIN = 18
export MACRO_HALO = 2
# six M4 tracks between stacked SRAMs give their lowest pins room; the channel is then wider at the same density
export MACRO_ROW_GAP = 0.288
export PLACE_SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export PIN_MARGIN = 1
export CLOCK_PIN_GAP = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# spare cells, in groups on a grid over the channel, inserted after global placement
export SPARE_MIX = SDFHx1_ASAP7_75t_R:2 INVx1_ASAP7_75t_L:3 AO32x1_ASAP7_75t_L:3 OA332x1_ASAP7_75t_L:2 \
  AO21x1_ASAP7_75t_L:2 FAx1_ASAP7_75t_L:1 NOR2x1_ASAP7_75t_L:1 NAND2x1_ASAP7_75t_L:1 AND2x2_ASAP7_75t_L:1 \
  OR2x2_ASAP7_75t_L:1 OA22x2_ASAP7_75t_L:1 XOR2x2_ASAP7_75t_L:1 OAI21x1_ASAP7_75t_L:1
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_PITCH = 20
export SPARE_REACH = 20
export SPARE_REACH_MARGIN = 3
export SPARE_SAMPLE_STEP = 2
export SPARE_ROW_WIDTH = 6

# scan
export SCAN_CHAINS = 4
export SCAN_NOT_LAST = *sync.stage1*
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 24

# power grid
export PDN_PIN_LAYER = M6
export PDN_M5_PITCH = 2.88
export PDN_M6_PITCH = 4.32

# placement
export PLACE_DENSITY = 0.62
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASR* DHL*

# clock tree
export CLOCK_PORT = clk
export PORT_BUFFER = BUFx4_ASAP7_75t_R
export MACRO_CLOCK_PIN = clk
export CLOCK_WIRE_LAYER = M5
export CTS_MAX_SKEW = 50
# the SRAMs lead the registers' mean arrival by about 40 ps at SS behind this buffer, enough for their
# 50 ps input hold and inside the 80 ps skew, where a BUFx12f gave them about 60 ps
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_R
export MACRO_CLOCK_REACH = 25
export SETUP_MARGIN = 10
export HOLD_MARGIN = 10
export HOLD_DELAY_CELLS = HB*xp67_ASAP7_75t_*

# routing
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTING_ADJUSTMENT = 0.1

# timing repair on the routed database, with a small hold margin, since extracted routes leave little error
export ECO_HOLD_MARGIN = 5

# fill
export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# power estimate; the SRAM figures are the estimated ones for IR analysis, in mW at 1 GHz
export POWER_STAGE = final
export POWER_TOGGLE_RATE = 0.2
export POWER_MACRO_MW = fakeram7_64x256 3.0
export BUMP_MAP =
