source [file dirname [info script]]/corners.tcl
set corner [lindex $corners 0]

# the whole hierarchy from its netlists, each hardened level as a module of its own
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(DESIGN)

# one parasitics file serves every copy of a hardened level
foreach instance $::env(BLOCK_INSTANCES) {
  read_spef -path $instance $::env(BLOCK_SPEF)
}
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the hardened levels' SRAMs have a typical view alone, so they take twice the cells' derate here as
# in their own level's constraints
foreach macro $::env(BLOCK_MACROS) {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# the constraints set port loads, which are timed only once the level's own parasitics are read again
read_spef $::env(SPEF)

# the timer's own totals, against which the endpoint lists are read
set output $::env(OUTPUT)
set summary [open $output.summary w]
puts $summary "corner $corner"
foreach side {max min} {
  with_output_to_variable worst {report_worst_slack -$side -digits 3}
  with_output_to_variable total {report_tns -$side -digits 3}
  puts $summary [string trim $worst]
  puts $summary [string trim $total]
}

# every endpoint's slack, and the worst paths with their start
foreach {kind side} {setup max hold min} {
  report_checks -path_delay $side -format end -group_path_count 1000000000 -endpoint_path_count 1 \
    -digits 3 -no_line_splits > $output.$kind.ends
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format json > $output.$kind.json
}

# hold ends that an input port reaches, which a block alone times against its port budget alone
report_checks -path_delay min -from [all_inputs -no_clocks] -format end -group_path_count 1000000000 \
  -endpoint_path_count 1 -digits 3 -no_line_splits > $output.hold.input_ends
report_parasitic_annotation -report_unannotated > $output.unannotated

puts $summary "complete"
close $summary
