source [file dirname [info script]]/corners.tcl
read_db $::env(RESULTS_DIR)/final.odb
set corner [lindex $corners 0]
set views $::env(RESULTS_DIR)/views/routed
file mkdir $views

# one corner a session, since with several loaded every view gets the slow clock-to-output
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/final.spef
write_timing_model -corner $corner -library_name $::env(LEVEL)_$corner $views/$::env(LEVEL)_$corner.lib

# the abstract is the same at every corner and is written with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
}
