source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/figures.tcl
read_db $::env(RESULTS_DIR)/5_3_fill.odb
set reports $::env(RESULTS_DIR)/reports
set figures $reports/final.txt
file delete $figures

# the final database and its DEF are written before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def

check_placement -verbose
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.txt

# timing on extracted wires at both corners. The constraints are read once the parasitics stand, since the
# port budgets take the register nearest the mean clock arrival as it stands then
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_figures $figures final_func
unset_case_analysis [get_ports scan_en]
report_figures $figures final_scan_free
report_insertion $figures
report_clock_skew >> $figures
report_clock_skew -hold >> $figures
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
puts [read [open $figures]]
