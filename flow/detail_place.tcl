source [file dirname [info script]]/kit.tcl
read_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

source [file dirname [info script]]/band.tcl

clear_band
detailed_placement

# a level that sets PLACE_SETUP_MARGIN repairs setup on the placement's wire estimates before the tree,
# where cells still have room to grow; the slice leaves it to the tree stage
if {[info exists ::env(PLACE_SETUP_MARGIN)]} {
  # the scan enable tree keeps the buffers that the stitching placed, which repair would merge
  set enable_nets [get_nets -quiet {scan_en scan_enable_*}]
  set_dont_touch $enable_nets
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
  unset_dont_touch $enable_nets
  clear_band
  detailed_placement
}
optimize_mirroring
check_placement -verbose

write_db $::env(RESULTS_DIR)/3_3_detail_place.odb
write_def $::env(RESULTS_DIR)/3_3_detail_place.def
