# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en and scan_mode change only while test_clk is stopped, so each mode holds them; both are 0 here
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] pa_slice.common.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# vertex and index streams, which reach the block's pins over wire alone. The top can add no cell on these
# wires, and at FF its slice clock pins land up to 25 ps behind its core registers, so the inputs keep 25 ps
# of hold inside the slice
set stream_inputs [get_ports {vtx_valid vtx_data[*] vtx_last idx_valid idx_data[*]}]
set stream_outputs [get_ports {vtx_ready idx_ready}]
set_input_delay {*}$outside -max 650 $stream_inputs
set_input_delay {*}$outside -min -25 $stream_inputs
set_output_delay {*}$outside -max 650 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# reset, primitive and position buses, configuration, status and scan chains
set top_inputs [get_ports {rst_n prim_ready pos_ready cfg_cull_back cfg_front_ccw cfg_tile_shift[*] scan_in[*]}]
set top_outputs [get_ports {prim_valid prim_data[*] pos_valid pos_data[*] pos_last status_idle scan_out[*]}]
set_input_delay {*}$outside -max 700 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max 700 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs
