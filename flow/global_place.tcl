source [file dirname [info script]]/kit.tcl
read_db $::env(RESULTS_DIR)/2_2_power.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# the scan enable keeps its loads until the chains are stitched, which give it a tree by location
set_dont_touch [get_nets -of_objects [get_ports scan_en]]

# a stream port on the north edge stays wire alone to the slice pins below it, since the top has no rows
# near the slices' north edges and a buffer in the strip would turn a few microns of wire into a detour;
# the clock stage buffers such a net's loads in the strip apart from it
set block [ord::get_db_block]
set north [[$block getDieArea] yMax]
foreach net [$block getNets] {
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1 || [[[lindex $bterms 0] getBBox] yMax] != $north} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$master getName] ni $::env(MACROS)} {
      $net setDoNotTouch 1
      break
    }
  }
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(RESULTS_DIR)/3_1_global_place.odb
