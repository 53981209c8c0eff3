# scan_en and scan_mode change only while test_clk is stopped, so each mode holds them; both are 0 here
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# core and register clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

# the clock multiplexers pass clk and reg_clk in this mode, and each output carries a clock of its own
# named after its master
foreach slice {0 1 2 3} {
  create_generated_clock -name clk_slice$slice -source [get_ports clk] -combinational [get_pins u_slice_clock_mux$slice.u_mux/Y]
}
create_generated_clock -name clk_core -source [get_ports clk] -combinational [get_pins u_core_clock_mux.u_mux/Y]
create_generated_clock -name reg_clk_bridge -source [get_ports reg_clk] -combinational [get_pins u_register_clock_mux.u_mux/Y]

source [file join [file dirname [info script]] alioth_pa.phases.sdc]

set_clock_uncertainty -setup 30 [get_clocks {clk clk_*}]
set_clock_uncertainty -setup 150 [get_clocks {reg_clk reg_clk_*}]
set_clock_uncertainty -setup 300 [get_clocks shift_clk*]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join [file dirname [info script]] alioth_pa.common.sdc]

source /opt/signoff/sdc.tcl

# vertex and index streams, wired straight to the slices. The slices' input registers are balanced to the
# top's core registers, so the streams count from the core clock's mean arrival.
set outside [at_mean_arrival clk_core]
foreach slice {0 1 2 3} {
  set stream_inputs [get_ports [list vtx${slice}_valid vtx${slice}_data* vtx${slice}_last idx${slice}_valid idx${slice}_data*]]
  set stream_outputs [get_ports [list vtx${slice}_ready idx${slice}_ready]]
  set_input_delay {*}$outside -max 500 $stream_inputs
  set_input_delay {*}$outside -min 0 $stream_inputs
  set_output_delay {*}$outside -max 500 $stream_outputs
  set_output_delay {*}$outside -min 0 $stream_outputs
}

# write master
set outside [at_mean_arrival clk_core]
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]
set_input_delay {*}$outside -max 400 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 400 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# register port
set outside [at_mean_arrival reg_clk_bridge]
set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$outside -max 2250 $csr_inputs
set_input_delay {*}$outside -min 0 $csr_inputs
set_output_delay {*}$outside -max 2250 $csr_outputs
set_output_delay {*}$outside -min 0 $csr_outputs

# the resets are asynchronous and enter two-flop synchronizers, so they get a bound of one core period
# and no hold check
set resets [get_ports {rst_n por_n reg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# the register port crosses between asynchronous clocks through two-flop synchronizers on the request and
# the acknowledge, with address, data and read data held still around them, so both ways get a bound of
# one core period and no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk_bridge] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks reg_clk_bridge]
set_false_path -hold -from [get_clocks reg_clk_bridge] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks reg_clk_bridge]

# the scan ports carry nothing in this mode. The scan inputs reach only the SI pins of the top's first
# chain flops, which sign-off leaves untimed with scan_en at 0 but the layout's timer times, so they get
# 500 ps rather than their 4 ns shift budget, which the layout would try to repair
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]

# the chains end in slice 3, far from the west edge, and the kit's scan flops drive QN whatever SE holds,
# so the scan outputs are cut here
set_output_delay {*}[at_mean_arrival clk_slice3] 0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]
