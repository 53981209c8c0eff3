# floorplan
export CORE_UTILIZATION = 52
export CORE_MARGIN = 0.27
export SLICE_CHANNEL = 10
export SLICE_CHANNEL_MAX = 12
export SIDE_MARGIN = 5
export NORTH_GAP = 3
export STRIP_MIN = 45
export MACRO_GAP = 8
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
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan
export SCAN_CHAINS = 4
export SCAN_NOT_LAST = *sync.stage1*
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 24

# power grid
export PDN_M5_PITCH = 4.32
export PDN_M6_PITCH = 4.32
# the mesh pitch is 50 / 4.5 um, so that a pad of either net lies over two of its straps
export PDN_MESH_PITCH = 11.11
export PDN_MESH_WIDTH = 1.6
export PDN_CUT_PITCH = 0.114
export BUMP_PITCH = 50
export BUMP_PAD = 16

# placement
export PLACE_DENSITY = 0.62
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASR* DHL*
