source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/figures.tcl
source [file dirname [info script]]/band.tcl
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

# buffer_ports passes over inputs under case analysis and the stream ports, whose buffers stand in the band
# above the slices since global placement; every other input that switches gets a buffer beside its pin
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$name in $clock_ports || $net eq "NULL" || ![llength [$net getITerms]]} continue
  set cell_loads {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input" && ![get_property [$pin instance] is_macro]} {
      lappend cell_loads $pin
    }
  }
  set clean [regsub -all {[^A-Za-z0-9]} $name _]
  if {[$net isDoNotTouch]} continue
  if {[llength $cell_loads] == 1} {
    set only [get_property [[lindex $cell_loads 0] instance] ref_name]
    if {[regexp {^(BUF|HB)} $only]} continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -location [list $x $y] \
    -buffer_name port_buffer_$clean -net_name port_net_$clean
}
set port_buffers [expr {[llength [$block getInsts]] - $before_ports}]
detailed_placement

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the clock multiplexers stand beside the clock port, where the core clock enters, since placement pulls them
# toward the shift-clock divider at the west end and the core clock would run there and back
if {[info exists ::env(CLOCK_MUX_CELLS)]} {
  set port_box [[$block findBTerm $::env(CLOCK_PORT)] getBBox]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![llength [lmap pattern $::env(CLOCK_MUX_CELLS) { if {[string match $pattern $name]} { list 1 } continue }]]} continue
    $inst setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [$port_box yMax]
  }
  detailed_placement
}

# the tree builder would give the SRAMs a tree of their own, balanced late against the registers; they leave
# their clock nets here and are hung on an early branch of each net's tree once it stands. Hardened blocks
# stay sinks of the tree, since their timing views carry the clock insertion inside them
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(MACROS)} {
    lappend macro_pins [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  }
}
set macro_nets {}
foreach iterm $macro_pins {
  dict lappend macro_nets [$iterm getNet] $iterm
  $iterm disconnect
}

clock_tree_synthesis {*}$::env(CLOCK_TREE_OPTIONS)

# the trunk of a clock net: the net and the single buffers behind it, up to the first net that branches
proc trunk_of {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set output [[[lindex $loads 0] getInst] findITerm Y]
    if {$output eq "NULL"} {
      return $net
    }
    set net [$output getNet]
  }
}

# macro clock pins on one clock net and within reach of each other share a buffer between them, fed from
# that net's trunk
set reach [expr {round($::env(MACRO_CLOCK_REACH) * $dbu)}]
set groups {}
set group_trunks {}
dict for {clock_net pins} $macro_nets {
  set trunk [trunk_of $clock_net]
  puts "macro branch of [$clock_net getName] taps [$trunk getName]"
  set net_groups {}
  foreach iterm [lsort -command {apply {{a b} {
      expr {[lindex [pin_centre $a] 1] - [lindex [pin_centre $b] 1]}
    }}} $pins] {
    lassign [pin_centre $iterm] x y
    set placed 0
    for {set index 0} {$index < [llength $net_groups]} {incr index} {
      lassign [pin_centre [lindex $net_groups $index 0]] group_x group_y
      if {abs($x - $group_x) + abs($y - $group_y) <= $reach} {
        lset net_groups $index end+1 $iterm
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend net_groups [list $iterm]
    }
  }
  foreach group $net_groups {
    lappend groups $group
    lappend group_trunks $trunk
  }
}

# in a deep tree the trunk leads the registers by far more than the SRAMs' hold needs, and their read paths
# then miss hold; where a level sets MACRO_CLOCK_LEAD, each group is fed instead from the tree net near it
# whose arrival comes closest to that lead before the mean arrival of the registers under its trunk
proc mean_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

proc tree_below {net nets_name sinks_name} {
  upvar $nets_name nets $sinks_name sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend nets [list [$output getNet] "[$inst getName]/Y" {*}[pin_centre $output]]
      tree_below [$output getNet] nets sinks
    } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

if {[info exists ::env(MACRO_CLOCK_LEAD)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set corner [[lindex [sta::scenes] 0] name]
  set limit [expr {2 * $reach}]
  set taps {}
  foreach group $groups trunk $group_trunks {
    set nets {}
    set sinks {}
    set seen 0
    tree_below $trunk nets sinks
    set total 0.0
    set count 0
    set step [expr {max(1, [llength $sinks] / 500)}]
    foreach pin $sinks {
      if {[incr seen] % $step} continue
      set arrival [mean_arrival [get_pins $pin] $corner]
      if {$arrival ne {}} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
    set target [expr {$total / max($count, 1) - $::env(MACRO_CLOCK_LEAD)}]
    lassign [pin_centre [lindex $group 0]] x y
    set best $trunk
    set best_error {}
    foreach candidate $nets {
      lassign $candidate net pin net_x net_y
      if {abs($net_x - $x) + abs($net_y - $y) > $limit} continue
      set arrival [mean_arrival [get_pins $pin] $corner]
      if {$arrival eq {}} continue
      set error [expr {abs($arrival - $target)}]
      if {$best_error eq {} || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    puts [format "macro group at %.1f %.1f: registers at %.1f ps, taps %s" [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] [expr {$target + $::env(MACRO_CLOCK_LEAD)}] [$best getName]]
    lappend taps $best
  }
  set group_trunks $taps
}

set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set branch 0
foreach group $groups trunk $group_trunks {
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

# the scan enable tree, which the stitching built to SCAN_ENABLE_FANOUT, is held through the repairs and
# released after them, since repair would merge its leaves into nets of twice that fanout
set enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  foreach iterm [[lindex $enable_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend enable_nets [[$inst findITerm Y] getNet]
    }
  }
}
set held_enable_nets {}
foreach net $enable_nets {
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_enable_nets $net
  }
}

set before [llength [$block getInsts]]
# scan_mode is held at 0 here, and the repair leaves a constant net as it is, though it reaches every clock
# multiplexer and slice across the die; it is freed for this repair alone
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
set after_design [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set after_setup [llength [$block getInsts]]

# hold repair may take the kit's delay cells, which give about three times a small buffer's delay for its area
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
set after_hold [llength [$block getInsts]]
foreach net $held_enable_nets {
  $net setDoNotTouch 0
}
clear_band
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
