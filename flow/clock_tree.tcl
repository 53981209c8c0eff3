source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/figures.tcl
source [file dirname [info script]]/band.tcl
source [file dirname [info script]]/scan_enable.tcl
read_db $::env(RESULTS_DIR)/3_3_detail_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# clock wires are estimated as M5, whose resistance is about a third of the platform's value for clocks
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the spare flops are sinks of the tree, which connects them to its leaves, and are held again before repair
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}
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

# the clock root: the multiplexers and the shift-clock divider stand together beside the clock port, so that
# neither the core clock nor the shift clocks cross the die ahead of the multiplexers; the divider leaves
# the west end's region for this
if {[info exists ::env(CLOCK_MUX_CELLS)]} {
  set port_box [[$block findBTerm $::env(CLOCK_PORT)] getBBox]
  set root_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern [concat $::env(CLOCK_MUX_CELLS) $::env(CLOCK_DIVIDER_CELLS)] {
      if {[string match $pattern $name]} {
        lappend root_cells $inst
        break
      }
    }
  }
  foreach inst $root_cells {
    set region [$inst getRegion]
    if {$region ne "NULL"} {
      $region removeInst $inst
    }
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

# the router takes the clock trunks onto M6 and M7, where they come out about a sixth faster than the
# estimate on the signal layers; CLOCK_TRUNK_LAYERS prices them there, since the blocks' pins below are
# balanced by that estimate
if {[info exists ::env(CLOCK_TRUNK_LAYERS)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
}

# where a level names them, the tree is built of low-threshold buffers, which cut the top's insertion by
# about a sixth against the regular ones and let the shift clocks meet their limit through the divider
if {[info exists ::env(CLOCK_BUFFERS)]} {
  clock_tree_synthesis {*}$::env(CLOCK_TREE_OPTIONS) -buf_list $::env(CLOCK_BUFFERS)
} else {
  clock_tree_synthesis {*}$::env(CLOCK_TREE_OPTIONS)
}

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

# macro clock pins on one clock net and within reach of each other share a buffer, fed from that net's
# trunk unless the level sets a lead
set reach [expr {round($::env(MACRO_CLOCK_REACH) * $dbu)}]
set groups {}
set group_nets {}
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
    lappend group_nets $clock_net
    lappend group_trunks $trunk
  }
}

# the nets of a clock's tree that carry the clock uninverted and ungated, each with its driver's output and
# place, and the register clock pins under the tree, clock gates included
proc tree_below {net inverted nets_name sinks_name} {
  upvar $nets_name nets $sinks_name sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^ICG} $master] && $pin eq "CLK"} {
      set output [$inst findITerm GCLK]
      if {[$output getNet] ne "NULL"} {
        set gated {}
        tree_below [$output getNet] $inverted gated sinks
      }
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      set polarity [expr {[regexp {^INV} $master] ? !$inverted : $inverted}]
      if {!$polarity} {
        lappend nets [list [$output getNet] "[$inst getName]/Y" {*}[pin_centre $output]]
      }
      tree_below [$output getNet] $polarity nets sinks
    } elseif {$pin in {CLK clk}} {
      lappend sinks "[$inst getName]/$pin"
    }
  }
}

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# in a deep tree the trunk leads the registers by far more than the SRAMs' hold needs, and their read paths
# then miss hold, while a late macro counts in the level's skew. Where a level sets MACRO_CLOCK_LEAD, each
# group is fed instead from the tree net near it whose arrival, with the group's buffer, comes closest to
# that lead before the mean arrival of the registers on its clock, at the slow corner. A net farther than
# MACRO_CLOCK_TAP_DISTANCE would load the tree with a long wire
if {[info exists ::env(MACRO_CLOCK_LEAD)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  unset_timing_derate
  estimate_parasitics -placement
}
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set branch 0
set trees {}
foreach group $groups clock_net $group_nets trunk $group_trunks {
  set x 0
  set y 0
  foreach iterm $group {
    lassign [pin_centre $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$branch]
  set net [odb::dbNet_create $block clknet_macro_$branch]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $trunk
  foreach iterm $group {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr branch
  if {![info exists ::env(MACRO_CLOCK_LEAD)]} continue

  if {![dict exists $trees $clock_net]} {
    set nets {}
    set sinks {}
    tree_below $clock_net 0 nets sinks
    set total 0.0
    set count 0
    set step [expr {max(1, [llength $sinks] / 1000)}]
    for {set index 0} {$index < [llength $sinks]} {incr index $step} {
      set total [expr {$total + [arrival [lindex $sinks $index]]}]
      incr count
    }
    dict set trees $clock_net [list $nets [expr {$total / max($count, 1)}]]
  }
  lassign [dict get $trees $clock_net] nets registers
  set target [expr {$registers - $::env(MACRO_CLOCK_LEAD)}]

  # candidates by the arrival at their driver plus the buffer's own delay, first guessed and then taken
  # from the last one tried. Six tries left the top's western bank 46 ps ahead of its registers once the spares
  # joined the tree, and the level's skew at 89 ps, so up to twenty are tried
  set distance [expr {round($::env(MACRO_CLOCK_TAP_DISTANCE) * $dbu)}]
  set near {}
  foreach candidate $nets {
    lassign $candidate tree_net pin net_x net_y
    if {abs($net_x - $x) + abs($net_y - $y) <= $distance} {
      lappend near [list $tree_net $pin [arrival $pin]]
    }
  }
  if {![llength $near]} {
    error "no clock net within $::env(MACRO_CLOCK_TAP_DISTANCE) um of the macro group at\
      [expr {$x / $dbu}] [expr {$y / $dbu}]"
  }
  set macro_pin "[[[lindex $group 0] getInst] getName]/[[[lindex $group 0] getMTerm] getName]"
  set offset 40.0
  set tried {}
  set best {}
  set best_error {}
  for {set attempt 0} {$attempt < 20} {incr attempt} {
    set choice {}
    set choice_error {}
    foreach candidate $near {
      lassign $candidate tree_net pin driver_arrival
      if {$tree_net in $tried} continue
      set error [expr {abs($driver_arrival + $offset - $target)}]
      if {$choice eq {} || $error < $choice_error} {
        set choice $candidate
        set choice_error $error
      }
    }
    if {$choice eq {}} break
    lassign $choice tree_net pin driver_arrival
    lappend tried $tree_net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tree_net
    estimate_parasitics -placement
    set macro_arrival [arrival $macro_pin]
    set offset [expr {$macro_arrival - $driver_arrival}]
    set error [expr {abs($macro_arrival - $target)}]
    if {$best_error eq {} || $error < $best_error} {
      set best $tree_net
      set best_error $error
      set best_arrival $macro_arrival
    }
    if {$error < 5} break
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best
  puts [format "macro group at %.1f %.1f: registers at %.1f ps, taps %s, arrives at %.1f ps" \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $registers [$best getName] $best_arrival]
}
detailed_placement

# hardened blocks: the tree builder balances a block's clock pin by the insertion in its timing view, which
# leaves the four pins apart by their distance from the root. Each pin's own driver is moved up its branch
# and sized so that the pin arrives CLOCK_BLOCK_INSERTION before the mean arrival of the level's registers,
# at the slow and the fast corner, and the block's registers then straddle the level's own
if {[info exists ::env(CLOCK_BLOCK_INSERTION)]} {
  proc corner_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
    if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      return [expr {($early + $late) / 2}]
    }
    error "no rising arrival at $pin in $corner"
  }
  proc block_error {pin scenes targets} {
    set error 0.0
    foreach scene $scenes target $targets {
      set error [expr {$error + abs([corner_arrival $pin $scene] - $target)}]
    }
    return $error
  }
  proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    return $loads
  }
  proc net_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return {}
  }

  set scenes [lmap scene [sta::scenes] { $scene name }]
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^(BUF|INV)x\d+f?_ASAP7_75t_(R|L|SL)$} $name] && ![regexp {x1p|xp} $name]} {
        lappend sizes $master
      }
    }
  }
  set registers {}
  foreach pin [all_registers -clock_pins] {
    if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers [get_full_name $pin]
    }
  }
  set step [expr {max(1, [llength $registers] / 300)}]
  set targets {}
  foreach scene $scenes insertion $::env(CLOCK_BLOCK_INSERTION) {
    set total 0.0
    set count 0
    for {set index 0} {$index < [llength $registers]} {incr index $step} {
      set total [expr {$total + [corner_arrival [lindex $registers $index] $scene]}]
      incr count
    }
    lappend targets [expr {$total / max($count, 1) - $insertion}]
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] in $::env(MACROS)} continue
    set pin "[$inst getName]/$::env(CLOCK_PORT)"
    set net [[$inst findITerm $::env(CLOCK_PORT)] getNet]
    set driver [net_driver $net]
    set before [lmap scene $scenes { format %.1f [corner_arrival $pin $scene] }]
    if {$driver eq {} || [llength [net_loads $net]] != 1 || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      puts "block clock pin $pin at $before ps, targets $targets ps, left as built"
      continue
    }

    # the nets up the branch that carry the clock uninverted, each a tap for the pin's driver
    set input [$driver findITerm A]
    set taps [list [$input getNet]]
    set up [$input getNet]
    set inverted 0
    while {1} {
      set parent [net_driver $up]
      if {$parent eq {} || ![regexp {^(BUF|INV)} [[$parent getMaster] getName]]} break
      if {[regexp {^INV} [[$parent getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
      set up [[$parent findITerm A] getNet]
      if {!$inverted} {
        lappend taps $up
      }
    }
    set tap [$input getNet]
    set best_error [block_error $pin $scenes $targets]
    foreach candidate [lrange $taps 1 end] {
      $input disconnect
      $input connect $candidate
      estimate_parasitics -placement
      set error [block_error $pin $scenes $targets]
      if {$error < $best_error} {
        set tap $candidate
        set best_error $error
      }
    }
    $input disconnect
    $input connect $tap

    # buffers left driving nothing once the driver moved up are removed
    set old [lindex $taps 0]
    while {$old ne $tap && ![llength [net_loads $old]]} {
      set parent [net_driver $old]
      set next [[$parent findITerm A] getNet]
      odb::dbInst_destroy $parent
      odb::dbNet_destroy $old
      set old $next
    }

    set kind [regsub {x.*} [[$driver getMaster] getName] {}]
    set best [$driver getMaster]
    foreach master $sizes {
      if {[regsub {x.*} [$master getName] {}] ne $kind} continue
      $driver swapMaster $master
      estimate_parasitics -placement
      set error [block_error $pin $scenes $targets]
      if {$error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    $driver swapMaster $best
    estimate_parasitics -placement
    puts "block clock pin $pin at $before ps, targets $targets ps, driver [$driver getName] [$best getName]\
      on [$tap getName], now [lmap scene $scenes { format %.1f [corner_arrival $pin $scene] }] ps"
  }

  # the level's own registers and latches on a block's branch, the lockup latches and the handshake
  # register, are balanced by the tree builder to the block's pin, about 40 ps before the level's other
  # registers; the smallest tree buffers ahead of their leaves bring them within 10 ps of the mean at the
  # slow corner
  set mean [expr {[lindex $targets 0] + [lindex $::env(CLOCK_BLOCK_INSERTION) 0]}]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] in $::env(MACROS)} continue
    set root [[$inst findITerm $::env(CLOCK_PORT)] getNet]
    while {1} {
      set parent [net_driver $root]
      if {$parent eq {} || ![regexp {^(BUF|INV)} [[$parent getMaster] getName]]} break
      set root [[$parent findITerm A] getNet]
    }
    set nets {}
    set sinks {}
    tree_below $root 0 nets sinks
    foreach sink $sinks {
      set iterm [$block findITerm $sink]
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} continue
      dict lappend leaves [$iterm getNet] $sink
    }
  }
  proc leaf_arrival {pins scene} {
    set total 0.0
    foreach sink $pins {
      set total [expr {$total + [corner_arrival $sink $scene]}]
    }
    return [expr {$total / [llength $pins]}]
  }
  set delay 0
  dict for {leaf pins} $leaves {
    # a leaf that arrives late, such as a handshake register in the band about 150 um from its slice's
    # clock pin, gets its driver moved up the branch and sized as the block pins' drivers are
    set driver [net_driver $leaf]
    set arrival [leaf_arrival $pins [lindex $scenes 0]]
    if {$arrival > $mean + 10 && $driver ne {} && [regexp {^BUF} [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set first [$input getNet]
      set taps [list $first]
      set up $first
      set inverted 0
      while {1} {
        set parent [net_driver $up]
        if {$parent eq {} || ![regexp {^(BUF|INV)} [[$parent getMaster] getName]]} break
        if {[regexp {^INV} [[$parent getMaster] getName]]} {
          set inverted [expr {!$inverted}]
        }
        set up [[$parent findITerm A] getNet]
        if {!$inverted} {
          lappend taps $up
        }
      }
      set tap $first
      set best_error [expr {abs($arrival - $mean)}]
      foreach candidate [lrange $taps 1 end] {
        $input disconnect
        $input connect $candidate
        estimate_parasitics -placement
        set error [expr {abs([leaf_arrival $pins [lindex $scenes 0]] - $mean)}]
        if {$error < $best_error} {
          set tap $candidate
          set best_error $error
        }
      }
      $input disconnect
      $input connect $tap
      set old $first
      while {$old ne $tap && ![llength [net_loads $old]]} {
        set parent [net_driver $old]
        set next [[$parent findITerm A] getNet]
        odb::dbInst_destroy $parent
        odb::dbNet_destroy $old
        set old $next
      }
      set kind [regsub {x.*} [[$driver getMaster] getName] {}]
      set best [$driver getMaster]
      foreach master $sizes {
        if {[regsub {x.*} [$master getName] {}] ne $kind} continue
        $driver swapMaster $master
        estimate_parasitics -placement
        set error [expr {abs([leaf_arrival $pins [lindex $scenes 0]] - $mean)}]
        if {$error < $best_error} {
          set best $master
          set best_error $error
        }
      }
      $driver swapMaster $best
      estimate_parasitics -placement
      puts [format "block branch leaf %s: %d sinks at %.1f ps, registers at %.1f ps, driver %s on %s, now %.1f ps" \
        [$leaf getName] [llength $pins] $arrival $mean [$best getName] [$tap getName] \
        [leaf_arrival $pins [lindex $scenes 0]]]
    }
    for {set step 0} {$step < 4} {incr step} {
      set total 0.0
      foreach sink $pins {
        set total [expr {$total + [corner_arrival $sink [lindex $scenes 0]]}]
      }
      set arrival [expr {$total / [llength $pins]}]
      if {$arrival > $mean - 10} break
      insert_buffer -load_pins [get_pins $pins] -buffer_cell [lindex $::env(CLOCK_BUFFERS) 0] \
        -buffer_name clkbuf_block_delay_$delay -net_name clknet_block_delay_$delay
      incr delay
      estimate_parasitics -placement
    }
    puts [format "block branch leaf %s: %d sinks at %.1f ps, registers at %.1f ps, %d buffers" [$leaf getName] \
      [llength $pins] $arrival $mean $step]
  }
  detailed_placement
}

foreach inst $spare_flops {
  $inst setDoNotTouch 1
}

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

# the scan enable tree's leaf nets, which the stitching built to SCAN_ENABLE_FANOUT, are held through the
# repairs and released after them (scan_enable.tcl)
set held_enable_nets [hold_scan_enable_leaves $block]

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
puts "scan enable loads moved back under the fanout: [balance_scan_enable $block]"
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
