source [file dirname [info script]]/corners.tcl
read_db $::env(VIEW_DATABASE)
set corner [lindex $corners 0]

# one mode and one corner a session, on the parasitics of the hand-off
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_DIR)/$::env(LEVEL)_$corner.spef
write_timing_model -corner $corner -library_name $::env(LEVEL)_$::env(MODE)_$corner \
  $::env(HANDOFF_DIR)/$::env(LEVEL)_$::env(MODE)_$corner.lib
