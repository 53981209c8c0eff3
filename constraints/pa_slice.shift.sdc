# scan_en and scan_mode change only while test_clk is stopped, so each mode holds them; both are 1 here
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] pa_slice.test.sdc]
