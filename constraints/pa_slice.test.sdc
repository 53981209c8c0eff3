# this slice's shift phase, which also clocks capture
set period 10000
set setup_margin 300
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_margin [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source [file join [file dirname [info script]] pa_slice.common.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports keep at most 350 ps inside the slice, as in func, so that the top's windows between
# phases, down to 2.5 ns, hold whichever slices they join
set inside 350
set outside_budget [expr {$period - $setup_margin - $inside}]
set functional_outputs [get_ports {vtx_ready idx_ready prim_valid prim_data[*] pos_valid pos_data[*] pos_last status_idle}]
set_output_delay {*}$outside -max $outside_budget $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# the vertex and index streams reach the block's pins over wire alone on every phase, as in func, so they
# keep the same 25 ps of hold inside the slice
set stream_inputs [get_ports {vtx_valid vtx_data[*] vtx_last idx_valid idx_data[*]}]
set_input_delay {*}$outside -max $outside_budget $stream_inputs
set_input_delay {*}$outside -min -25 $stream_inputs

set top_inputs [get_ports {rst_n prim_ready pos_ready cfg_cull_back cfg_front_ccw cfg_tile_shift[*]}]
set_input_delay {*}$outside -max $outside_budget $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
