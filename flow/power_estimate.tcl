source [file dirname [info script]]/corners.tcl
read_db $::env(RESULTS_DIR)/$::env(POWER_STAGE).odb
set corner [lindex $corners 0]
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set figures $reports/power_estimate.txt
file delete $figures

set ::clock_tree_built [expr {$::env(POWER_SPEF) ne ""}]
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# the platform gives M8 and M9 no resistance, which stops the grid analysis; these are the extraction
# rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# cell power at one toggle rate on every net that is not a clock, in place of a workload's activity
set_power_activity -global -activity $::env(POWER_TOGGLE_RATE)
set_power_activity -input -activity $::env(POWER_TOGGLE_RATE)
with_output_to_variable text {report_power -corner $corner}
regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total
regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macro_total
set cell_mw [expr {($total - $macro_total) * 1e3}]

# SRAMs at their estimated figures, hardened blocks at the total of their own estimate
set block_mw {}
foreach path $::env(BLOCK_POWER) {
  set source [open $path]
  regexp -line {^total_mw (\S+)} [read $source] -> figure
  close $source
  dict set block_mw [file tail [file dirname [file dirname $path]]] $figure
}
set macro_mw 0.0
set block_names {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $::env(POWER_MACRO_MW) $master]} {
    set figure [dict get $::env(POWER_MACRO_MW) $master]
  } elseif {[dict exists $block_mw $master]} {
    set figure [dict get $block_mw $master]
    lappend block_names [$inst getName]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$figure * 1e-3}] -corner $corner
  set macro_mw [expr {$macro_mw + $figure}]
}

# before the tree, an ideal clock net's whole switching power falls on its driver, which the tree will spread
# over its buffers; such a driver keeps its internal and leakage power alone here
set clock_lumps_mw 0.0
if {!$::clock_tree_built} {
  foreach net [$block getNets] {
    set driver {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
        incr sinks
      }
    }
    if {$driver eq {} || $sinks <= 64} continue
    with_output_to_variable text {report_power -corner $corner -instances [get_cells [$driver getName]]}
    regexp -line {^\s*(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\S+$} [lindex [split [string trim $text] \n] end] -> \
      driver_internal driver_switching driver_leakage
    set_pdnsim_inst_power -inst [$driver getName] -power [expr {$driver_internal + $driver_leakage}] -corner $corner
    set clock_lumps_mw [expr {$clock_lumps_mw + $driver_switching * 1e3}]
  }
  set cell_mw [expr {$cell_mw - $clock_lumps_mw}]
}

set report [open $figures w]
puts $report [format "corner %s" $corner]
puts $report [format "toggle_rate %s" $::env(POWER_TOGGLE_RATE)]
puts $report [format "cell_mw %.2f" $cell_mw]
puts $report [format "clock_net_switching_left_out_mw %.2f" $clock_lumps_mw]
puts $report [format "macro_mw %.2f" $macro_mw]
puts $report [format "total_mw %.2f" [expr {$cell_mw + $macro_mw}]]
close $report
report_power -corner $corner > $reports/power_cells.txt

# static drop of each rail, fed at the bumps' points on the mesh where the level has a bump map, else over
# its top layer, the supply pins that the level above feeds
set supply [dict get {slow 0.63 typical 0.70 fast 0.77} $corner]
set_pdnsim_net_voltage -net VDD -voltage $supply -corner $corner
foreach {net volts} [list VDD $supply VSS 0.0] {
  set options [list -net $net -corner $corner -voltage_file $reports/ir_$net.csv]
  if {$::env(BUMP_MAP) ne ""} {
    set source [open $::env(BUMP_MAP)]
    set text [read $source]
    close $source
    regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> points
    set vsrc [open $reports/ir_$net.vsrc w]
    foreach {layer x y} [regsub -all {[\[\]",]} $points " "] {
      puts $vsrc "$x, $y, $::env(PDN_MESH_WIDTH), $volts"
    }
    close $vsrc
    lappend options -vsrc $reports/ir_$net.vsrc
  } else {
    lappend options -source_type FULL
  }
  analyze_power_grid {*}$options

  # the worst drop at any pin, and at the supply pins of the hardened blocks, where the level's share ends
  set worst 0.0
  set worst_block 0.0
  set source [open $reports/ir_$net.csv]
  gets $source
  while {[gets $source line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $volts)}]
    set worst [expr {max($worst, $drop)}]
    if {[lindex $fields 0] in $block_names} {
      set worst_block [expr {max($worst_block, $drop)}]
    }
  }
  close $source
  set report [open $figures a]
  puts $report [format "ir_drop_%s_mv %.2f" $net [expr {$worst * 1e3}]]
  puts $report [format "ir_drop_%s_pct %.3f" $net [expr {100 * $worst / $supply}]]
  if {[llength $block_names]} {
    puts $report [format "ir_drop_%s_block_pins_pct %.3f" $net [expr {100 * $worst_block / $supply}]]
  }
  close $report
}
puts [read [open $figures]]
