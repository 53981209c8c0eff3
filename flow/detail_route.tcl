source [file dirname [info script]]/corners.tcl
read_db $::env(RESULTS_DIR)/5_1_global_route.odb
set reports $::env(RESULTS_DIR)/reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# antennas on the global routes; the kit's technology LEF states no antenna rule, so none is expected
repair_antennas
check_antennas -report_file $reports/antenna_global_route.txt

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.txt

write_db $::env(RESULTS_DIR)/5_2_detail_route.odb
