source [file dirname [info script]]/kit.tcl
read_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(RESULTS_DIR)/3_3_detail_place.odb
write_def $::env(RESULTS_DIR)/3_3_detail_place.def
