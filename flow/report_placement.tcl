source [file dirname [info script]]/kit.tcl
read_db $::env(RESULTS_DIR)/3_3_detail_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# cells by kind
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create instances 0 cells 0 taps 0 registers 0 buffers 0 macros 0]
set areas [dict create cells 0.0 taps 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts instances
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
    continue
  }
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[regexp {^(SDF|DFF|DLL)} [$master getName]]} {
    dict incr counts registers
  } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
    dict incr counts buffers
  }
}

# utilization over the rows' part of the core less the macros, as at the floorplan
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}

estimate_parasitics -placement
set figures [open $reports/placement.txt w]
dict for {kind count} $counts {
  puts $figures "${kind} $count"
}
puts $figures [format "cell_area_um2 %.1f" [dict get $areas cells]]
puts $figures [format "row_utilization_pct %.2f" [expr {100 * ([dict get $areas cells] + [dict get $areas taps]) / $row_area}]]
close $figures
report_worst_slack -max -digits 3 >> $reports/placement.txt
report_tns -digits 3 >> $reports/placement.txt

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 100 -format end > $reports/setup_ends.txt
report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end > $reports/setup_violations.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# global route for congestion alone; the routes are not kept
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

puts [read [open $reports/placement.txt]]
