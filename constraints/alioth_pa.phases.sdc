# test clock and its four shift phases
create_clock -name test_clk -period 2500 [get_ports test_clk]
set_clock_uncertainty -setup 75 [get_clocks test_clk]

# each phase is created on the gate behind the divider, since the tree builder fails on a clock at a
# register's own output; phase i rises i test_clk periods after phase 0
set divider u_shift_clock_divider
create_generated_clock -name shift_clk0 -source [get_ports test_clk] -edges {1 5 9} [get_pins $divider.u_shift_clock0_buffer/Y]
create_generated_clock -name shift_clk1 -source [get_ports test_clk] -edges {3 7 11} [get_pins $divider.u_shift_clock1_buffer/Y]
create_generated_clock -name shift_clk2 -source [get_ports test_clk] -edges {5 9 13} [get_pins $divider.u_shift_clock2_inverter/Y]
create_generated_clock -name shift_clk3 -source [get_ports test_clk] -edges {7 11 15} [get_pins $divider.u_shift_clock3_inverter/Y]
