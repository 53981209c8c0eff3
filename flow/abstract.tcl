source [file dirname [info script]]/kit.tcl
read_db $::env(RESULTS_DIR)/3_3_detail_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set views $::env(RESULTS_DIR)/views
file mkdir $views

write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef

# early slow timing view from the placement's wire estimates, with ideal clocks, so that the top can be
# placed against it; the constraints' driving cell counts into its arcs, which a final view leaves out
estimate_parasitics -placement
write_timing_model -library_name $::env(LEVEL)_slow $views/$::env(LEVEL)_slow.lib
