source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/figures.tcl
source [file dirname [info script]]/block_leaves.tcl
read_db $::env(RESULTS_DIR)/5_2_detail_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(RESULTS_DIR)/reports
set figures $reports/eco.txt
file delete $figures

# timing on the extracted routes, which the timer sees once they are read back. The constraints are read
# after extraction, since the port budgets take the register nearest the mean clock arrival as it stands
# then, and scan_en is free as in the earlier repairs
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_eco.spef
set ::clock_tree_built 1

# each signal net's pins and their places, to find the nets that the repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend places "$pin [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

set block [ord::get_db_block]
set before [llength [$block getInsts]]
set routing 0

# hold in a test mode first, on the paths between registers, which func cuts between its asynchronous
# clocks, and on those from the ports that func cuts or times from another clock. The other inputs are
# left out of this repair alone, since their hold padding would cost the functional setup that this mode
# cannot see. The functional constraints then replace these for the rest of the session, so that the
# functional repair has the last word on setup. scan_en is free in both, as in the earlier repairs
if {[info exists ::env(ECO_TEST_MODE)]} {
  set mode $::env(ECO_TEST_MODE)
  read_sdc [file join [file dirname $::env(SDC)] $::env(LEVEL).$mode.sdc]
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  report_figures $figures eco_${mode}_before

  # the bridge's and the core's trees both run on phase 0 here, and their crossings read a few ps better in
  # the flow's extraction than at sign-off, which missed by 2.6 ps at FF where this repair saw 3.3 ps to
  # spare; the crossings are repaired against a margin of their own
  foreach {from to} $::env(ECO_CROSSING_CLOCKS) {
    set_clock_uncertainty -hold [expr {8 + $::env(ECO_CROSSING_HOLD_MARGIN)}] -from [get_clocks $from] -to [get_clocks $to]
  }

  set repaired [lmap port [get_ports $::env(ECO_TEST_PORTS)] { get_full_name $port }]
  set_false_path -hold -from [lmap port [all_inputs] { if {[get_full_name $port] in $repaired} continue; set port }]
  set hold_slack [worst_slack -min]
  puts "eco: worst hold $hold_slack in $mode"
  if {$hold_slack < $::env(ECO_HOLD_MARGIN)} {
    if {!$routing} {
      set pins_before [net_pins]
      global_route -start_incremental
      set routing 1
    }
    unset_dont_use $::env(HOLD_DELAY_CELLS)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
    detailed_placement
    report_figures $figures eco_${mode}_repaired
  }
  set report [open $figures a]
  puts $report "eco_${mode}_cells_added [expr {[llength [$block getInsts]] - $before}]"
  close $report
  set_mode func
}

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
report_figures $figures eco_before

# the level's own sinks on the blocks' clock branches, balanced on the extracted routes ahead of the
# functional repair (block_leaves.tcl)
if {[info exists ::env(CLOCK_BLOCK_INSERTION)]} {
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^BUFx\d+f?_ASAP7_75t_(R|L|SL)$} [$master getName]]} {
        lappend sizes $master
      }
    }
  }
  if {!$routing} {
    set pins_before [net_pins]
    global_route -start_incremental
    set routing 1
  }
  set leaf_changes [balance_block_leaves $block [lindex $::env(CLOCK_BUFFERS) 0] $sizes]
  set report [open $figures a]
  puts $report "eco_block_leaf_changes $leaf_changes"
  close $report
}

set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set touched 0
puts "eco: worst setup $setup_slack, worst hold $hold_slack"
if {$routing || $setup_slack < 0 || $hold_slack < $::env(ECO_HOLD_MARGIN)} {
  if {!$routing} {
    set pins_before [net_pins]
    global_route -start_incremental
  }
  if {$setup_slack < 0} {
    repair_timing -setup
  }
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
  detailed_placement
  check_placement -verbose

  # the router keeps the wires of every net whose pins stayed where they were
  set pins_after [net_pins]
  dict for {name places} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $places} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
}

set report [open $figures a]
puts $report "eco_cells_added [expr {[llength [$block getInsts]] - $before}]"
puts $report "eco_nets_rerouted $touched"
close $report
write_db $::env(RESULTS_DIR)/5_2_eco.odb

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_eco.spef
report_figures $figures eco_after
puts [read [open $figures]]
