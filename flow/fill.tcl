source [file dirname [info script]]/corners.tcl
read_db $::env(RESULTS_DIR)/5_2_slew.odb

# every gap in the rows is filled, with filler cells alone, since decaps placed after routing can break
# spacing to the wires
filler_placement $::env(FILL_CELLS)

# supplies of the fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_3_fill.odb
