source [file join [file dirname [info script]] alioth_pa.phases.sdc]

# the clock multiplexers pass phase i to slice i, and phase 0 to the top's core and the register bridge,
# and each output carries a clock of its own named after its phase
foreach slice {0 1 2 3} {
  set phase [get_pins $divider.u_shift_clock${slice}_*/Y]
  create_generated_clock -name shift_clk${slice}_slice$slice -source $phase -master_clock shift_clk$slice -combinational [get_pins u_slice_clock_mux$slice.u_mux/Y]
}
set phase [get_pins $divider.u_shift_clock0_*/Y]
create_generated_clock -name shift_clk0_core -source $phase -master_clock shift_clk0 -combinational [get_pins u_core_clock_mux.u_mux/Y]
create_generated_clock -name shift_clk0_bridge -source $phase -master_clock shift_clk0 -combinational [get_pins u_register_clock_mux.u_mux/Y]

set_clock_uncertainty -setup 300 [get_clocks shift_clk*]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join [file dirname [info script]] alioth_pa.common.sdc]

source /opt/signoff/sdc.tcl

# every port is timed with 4 ns each way against the phase of the registers behind it

# scan chains, which enter at the top's phase 0 core registers and leave from slice 3. The scan outputs
# count from phase 3 at the top, where slice 3's handshake register is its only register
set outside [at_mean_arrival shift_clk0_core]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set outside [at_mean_arrival shift_clk3_slice3]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# vertex and index streams, each on its slice's phase. The multiplexer output of every slice also clocks
# that slice's handshake register, which the tree balances to the slice's registers, and the lockup latches
# ahead of the next slice, so the mean arrival counts these and leaves the hardened slice out
foreach slice {0 1 2 3} {
  set outside [at_mean_arrival shift_clk${slice}_slice$slice]
  set stream_inputs [get_ports [list vtx${slice}_valid vtx${slice}_data* vtx${slice}_last idx${slice}_valid idx${slice}_data*]]
  set stream_outputs [get_ports [list vtx${slice}_ready idx${slice}_ready]]
  set_input_delay {*}$outside -max 4000 $stream_inputs
  set_input_delay {*}$outside -min 0 $stream_inputs
  set_output_delay {*}$outside -max 4000 $stream_outputs
  set_output_delay {*}$outside -min 0 $stream_outputs
}

# write master, and the core resets, which the tester drives as data past their synchronizers
set outside [at_mean_arrival shift_clk0_core]
set core_inputs [get_ports {rst_n por_n axi_awready axi_wready axi_bvalid axi_bresp[*]}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# register port and its reset
set outside [at_mean_arrival shift_clk0_bridge]
set bridge_inputs [get_ports {reg_rst_n csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$outside -max 4000 $bridge_inputs
set_input_delay {*}$outside -min 0 $bridge_inputs
set_output_delay {*}$outside -max 4000 $csr_outputs
set_output_delay {*}$outside -min 0 $csr_outputs
