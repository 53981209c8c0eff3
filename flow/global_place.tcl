source [file dirname [info script]]/kit.tcl
read_db $::env(RESULTS_DIR)/2_2_power.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# the scan enable keeps its loads until the chains are stitched, which give it a tree by location
set_dont_touch [get_nets -of_objects [get_ports scan_en]]

# a port wired straight to a slice pin stays wire alone, since the top has no rows near the slices'
# north edges and a buffer in the strip would turn a few microns of wire into a detour; SRAMs and
# supplies are left out, so that the clock gets its tree and the fillers their supply
set macro_masters $::env(MACROS)
foreach net [[ord::get_db_block] getNets] {
  if {![llength [$net getBTerms]] || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$master getName] ni $macro_masters} {
      $net setDoNotTouch 1
      break
    }
  }
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(RESULTS_DIR)/3_1_global_place.odb
