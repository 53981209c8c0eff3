source [file dirname [info script]]/corners.tcl
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)

# a level not yet extracted gets its wires estimated from the placement, written as a parasitics file
# so that the flat session reads every level alike
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement -spef_file $::env(ESTIMATE)
}
