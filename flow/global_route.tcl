source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/figures.tcl
source [file dirname [info script]]/band.tcl
source [file dirname [info script]]/scan_enable.tcl
read_db $::env(RESULTS_DIR)/4_1_clock_tree.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(RESULTS_DIR)/reports
set figures $reports/global_route.txt
file delete $figures

# routing layers and the share of each layer's tracks kept back for detailed routing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# scan_en stays free, as at the clock tree, so that the shift paths keep their hold
unset_case_analysis [get_ports scan_en]

global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_figures $figures global_route

# repair on the routes
set block [ord::get_db_block]
set before [llength [$block getInsts]]
global_route -start_incremental

# the scan enable tree's leaf nets are held through the repairs, as at the clock tree, and released after them
set held_enable_nets [hold_scan_enable_leaves $block]

# scan_mode is held at 0 here, and the repair leaves a constant net as it is, though it reaches every clock
# multiplexer and slice across the die; it is freed for this repair alone
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]

# setup is repaired only where it fails, and without a margin, since detailed routes come out faster than
# global ones and the repair resizes cells on paths that meet as well
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup
}

unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
puts "scan enable loads moved back under the fanout: [balance_scan_enable $block]"
foreach net $held_enable_nets {
  $net setDoNotTouch 0
}
clear_band
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose

set report [open $figures a]
puts $report "cells_added_repair [expr {[llength [$block getInsts]] - $before}]"
close $report
estimate_parasitics -global_routing
report_figures $figures global_route_repaired
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/global_route_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/global_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.txt
puts [read [open $figures]]

write_db $::env(RESULTS_DIR)/5_1_global_route.odb
