source [file dirname [info script]]/corners.tcl
read_db $::env(RESULTS_DIR)/final.odb
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_DIR)/$::env(LEVEL)_$corner.spef
}

# the mode's constraints as the timer holds them on the routed level, with every port budget's reference
# register named, so that they read without the project's scripts
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set constraints $::env(HANDOFF_DIR)/$::env(LEVEL).$::env(MODE).sdc
write_sdc -no_timestamp $constraints

# the driving cell is written with the slow corner's library, which a session at another corner lacks,
# so it is named by its cell alone
set stream [open $constraints]
set text [read $stream]
close $stream
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set stream [open $constraints w]
puts -nonewline $stream $text
close $stream
