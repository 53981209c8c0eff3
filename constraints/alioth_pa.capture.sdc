# scan_en and scan_mode change only while test_clk is stopped, so each mode holds them; capture runs the
# phase clocks with scan_en at 0
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] alioth_pa.test.sdc]
