source [file dirname [info script]]/kit.tcl
read_db $::env(RESULTS_DIR)/2_1_scan.odb

# supplies of every cell, tap and macro
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source [file dirname [info script]]/$::env(LEVEL).pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/2_2_power.odb
write_def $::env(RESULTS_DIR)/2_2_power.def
