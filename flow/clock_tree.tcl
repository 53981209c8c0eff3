source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/figures.tcl
read_db $::env(RESULTS_DIR)/3_3_detail_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# clock wires are estimated as M5, whose resistance is about a third of the platform's value for clocks
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set figures $reports/clock_tree.txt
file delete $figures

# a buffer at every port that switches, so that the slice's ports drive and load like a cell's pins
set before_ports [llength [$block getInsts]]
buffer_ports -inputs -outputs
set port_buffers [expr {[llength [$block getInsts]] - $before_ports}]
detailed_placement

# placement keeps a port net that reaches a macro as wire alone, which the clock must not be
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
$clock_net setDoNotTouch 0

# the tree builder would give the SRAMs a tree of their own, balanced late against the registers; they leave
# the clock net here and are hung on an early branch of the register tree once it stands
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}

clock_tree_synthesis {*}$::env(CLOCK_TREE_OPTIONS)

# the trunk: the port net and the single buffers behind it, up to the first net that branches
set trunk $clock_net
while {1} {
  set loads {}
  foreach iterm [$trunk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set output [[[lindex $loads 0] getInst] findITerm Y]
  if {[llength $loads] != 1 || $output eq "NULL"} break
  set trunk [$output getNet]
}
puts "macro branch taps [$trunk getName]"

# macro clock pins within reach of each other share a buffer between them, fed from the trunk
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set reach [expr {round($::env(MACRO_CLOCK_REACH) * $dbu)}]
set groups {}
foreach iterm [lsort -command {apply {{a b} {
    expr {[lindex [pin_centre $a] 1] - [lindex [pin_centre $b] 1]}
  }}} $macro_pins] {
  lassign [pin_centre $iterm] x y
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [pin_centre [lindex $groups $index 0]] group_x group_y
    if {abs($x - $group_x) + abs($y - $group_y) <= $reach} {
      lset groups $index end+1 $iterm
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $iterm]
  }
}

set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set branch 0
foreach group $groups {
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$branch]
  set net [odb::dbNet_create $block clknet_macro_$branch]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $trunk
  set x 0
  set y 0
  foreach iterm $group {
    $iterm connect $net
    lassign [pin_centre $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  incr branch
}
detailed_placement

# port budgets follow the tree from here on, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $figures a]
puts $report "port_buffers $port_buffers"
puts $report "macro_branches $branch"
close $report
report_insertion $figures
report_clock_skew >> $figures
report_clock_skew -hold >> $figures
report_figures $figures clock_tree

# hold repair also covers the shift paths through the scan inputs: scan_en is left free, since shift
# holds it at 1 and capture at 0, and the shift clock's hold check is that of the core clock
unset_case_analysis [get_ports scan_en]

set before [llength [$block getInsts]]
repair_design
set after_design [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set after_setup [llength [$block getInsts]]

# hold repair may take the kit's delay cells, which give about three times a small buffer's delay for its area
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
set after_hold [llength [$block getInsts]]
detailed_placement
check_placement -verbose

set report [open $figures a]
puts $report "cells_added_repair_design [expr {$after_design - $before}]"
puts $report "cells_added_setup [expr {$after_setup - $after_design}]"
puts $report "cells_added_hold [expr {$after_hold - $after_setup}]"
close $report
estimate_parasitics -placement
report_figures $figures clock_tree_repaired
puts [read [open $figures]]

write_db $::env(RESULTS_DIR)/4_1_clock_tree.odb
