source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/figures.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports
set figures $reports/eco.txt
file delete $figures
source $::env(ECO_PLAN)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDefUnits]

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc say {line} {
  puts "eco: $line"
  set stream [open $::figures a]
  puts $stream $line
  close $stream
}

# each signal net's pins and their places, to find the nets that the change touches
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# start figures
read_spef $::env(ECO_START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_figures $figures released

# instances by plain name, registers also by the name that synthesis gave them before its suffix
set instances {}
set registers {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  dict set instances $name $inst
  if {[regexp {^(.*)\$_\w+_$} $name -> register]} {
    dict set registers $register $inst
  }
}

remove_fillers
set pins_before [net_pins]
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# new registers, swapped for their scan twin as the flow swaps every flop
set master_of {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    dict set master_of [$master getName] $master
  }
}
set added {}
foreach entry $eco_registers_added {
  lassign $entry name master outputs
  set scan_master [string map {DFFHQNx1 SDFHx1} $master]
  set inst [odb::dbInst_create $block [dict get $master_of $scan_master] [escaped $name]]
  regexp {^(.*)\$_\w+_$} $name -> register
  dict set registers $register $inst
  dict set instances $name $inst
  lappend added $inst
}

# nets of the patched cones, named after the synthesized nets
set new_nets {}
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    set net [odb::dbNet_create $::block "eco_net[string trim $name _]"]
    $net setSigType SIGNAL
    dict set ::new_nets $name $net
  }
  return [dict get $::new_nets $name]
}

proc reference_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      return [new_net $name]
    }
    register {
      set iterm [[dict get $::registers $name] findITerm $pin]
    }
    instance {
      set iterm [[dict get $::instances $name] findITerm $pin]
    }
    port {
      return [[$::block findBTerm $name] getNet]
    }
    released {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        error "eco: the released net $name that the plan reuses is not in the database"
      }
      return $net
    }
    default {
      error "eco: unknown reference $reference"
    }
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_net_[string map {/ _} [[$iterm getInst] getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

foreach entry $eco_registers_added {
  lassign $entry name master outputs
  foreach {pin net} $outputs {
    [[dict get $instances $name] findITerm $pin] connect [new_net $net]
  }
}

# the cones' gates
set gates {}
foreach entry $eco_gates {
  lassign $entry name master inputs outputs
  set inst [odb::dbInst_create $block [dict get $master_of $master] "eco[string trim $name _]"]
  foreach {pin net} $outputs {
    [$inst findITerm $pin] connect [new_net $net]
  }
  lappend gates $inst
}
foreach entry $eco_gates inst $gates {
  lassign $entry name master inputs outputs
  foreach {pin reference} $inputs {
    [$inst findITerm $pin] connect [reference_net $reference]
  }
}

# register inputs: new registers get theirs, changed ones are moved onto the new cone
set released_inputs {}
foreach entry $eco_register_inputs {
  lassign $entry name pin reference
  regexp {^(.*)\$_\w+_$} $name -> register
  set iterm [[dict get $registers $register] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend released_inputs [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect [reference_net $reference]
}
say "registers_added [llength $eco_registers_added]"
say "registers_changed [llength $eco_registers_changed]"
say "cone_gates_added [llength $gates]"

# the released cones that now drive nothing are removed, gate by gate back from the registers
set removed {}
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$inst getMaster] getName]]} continue
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [[$term getNet] getName]
      }
    }
    lappend ::removed [plain_name $inst]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set input_net [$::block findNet $input]
      if {$input_net ne "NULL"} {
        remove_unloaded $input_net
      }
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
foreach name [lsort -unique $released_inputs] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}
say "cone_cells_removed [llength $removed]"
set stream [open $reports/eco_removed.txt w]
puts $stream [join [lsort $removed] \n]
close $stream

# first places: every new cell at the mean of what it connects to, the released cells held
set new_cells [concat $added $gates]
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
proc anchor {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}
set start [anchor [dict get $registers u_frame_control.busy]]
foreach inst $new_cells {
  lassign $start x y
  $inst setLocation $x $y
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set terms [$net getITerms]
      if {[llength $terms] > 40} continue
      foreach other $terms {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}

# legal places: only the new cells move, and none into the port band along the north edge, which holds
# the port buffers alone
proc band_blockages {} {
  set blockages {}
  foreach region [$::block getRegions] {
    if {![string match band_* [$region getName]]} continue
    foreach box [$region getBoundaries] {
      lappend blockages [odb::dbBlockage_create $::block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $blockages
}

set blockages [band_blockages]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# each input taken from a released net is taken instead from the copy of that signal nearest the new cell,
# behind the buffers that the released layout put on it, so that no long new branch runs back to its source
proc buffer_copies {net} {
  set copies [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^BUFx} [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend copies {*}[buffer_copies [$term getNet]]
      }
    }
  }
  return $copies
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set retapped 0
foreach inst $new_cells {
  lassign [anchor $inst] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![dict exists $placed_before [$driver getName]]} continue
    set best $net
    lassign [anchor $driver] driver_x driver_y
    set best_distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    foreach copy [lrange [buffer_copies $net] 1 end] {
      lassign [anchor [net_driver $copy]] copy_x copy_y
      set distance [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr retapped
    }
  }
}
say "inputs_taken_from_buffer_copies $retapped"

# clock: the new registers on the leaves of the core clock tree nearest their centre, each leaf filled up
# to the sinks that the project's clock check allows a leaf, so that the counter's paths span few leaves
set busy [dict get $registers u_frame_control.busy]
set busy_leaf [[$busy findITerm CLK] getNet]
regexp {^clknet_leaf_\d+_(.*)$} [$busy_leaf getName] -> root
set centre_x 0
set centre_y 0
foreach inst $added {
  lassign [anchor $inst] x y
  incr centre_x $x
  incr centre_y $y
}
set centre_x [expr {$centre_x / [llength $added]}]
set centre_y [expr {$centre_y / [llength $added]}]
set leaves {}
foreach net [$block getNets] {
  if {![regexp "^clknet_leaf_\\d+_[string map {[ \\[ ] \\]} $root]\$" [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [anchor [$iterm getInst]] x y
    lappend leaves [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $net $x $y \
      [expr {[llength [$net getITerms]] - 1}]]
  }
}
say "core_clock_leaves [llength $leaves]"
set waiting $added
foreach leaf [lsort -integer -index 0 $leaves] {
  lassign $leaf distance net x y sinks
  set room [expr {$::env(ECO_LEAF_SINKS) - $sinks}]
  if {$room <= 0} continue
  set nearest [lsort -integer -index 0 [lmap inst $waiting {
    lassign [anchor $inst] inst_x inst_y
    list [expr {abs($inst_x - $x) + abs($inst_y - $y)}] $inst
  }]]
  foreach entry [lrange $nearest 0 [expr {$room - 1}]] {
    [[lindex $entry 1] findITerm CLK] connect $net
  }
  say "clock_leaf_joined [$net getName] with [expr {min($room, [llength $waiting])}] sinks added to $sinks"
  set waiting [lmap entry [lrange $nearest $room end] { lindex $entry 1 }]
  if {![llength $waiting]} break
}

# scan enable: the new registers get buffers of their own among them, each fed from the nearest net of the
# released tree with room for one more load, since the released leaves nearby are full and a far one
# carried them over the slew limit
set enables {}
foreach net [$block getNets] {
  if {![string match scan_enable_* [$net getName]]} continue
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$driver ne ""} {
    dict set enables [$net getName] [list $net {*}[anchor $driver] $sinks]
  }
}
set by_place [lsort -integer -index 1 [lsort -integer -index 2 [lmap inst $added { list $inst {*}[anchor $inst] }]]]
set fanout $::env(SCAN_ENABLE_FANOUT)
set groups [expr {([llength $by_place] + $fanout - 1) / $fanout}]
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $by_place [expr {$group * [llength $by_place] / $groups}] \
    [expr {($group + 1) * [llength $by_place] / $groups - 1}]]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set buffer [odb::dbInst_create $block [dict get $master_of $::env(SCAN_ENABLE_BUFFER)] scan_enable_buffer_eco$group]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block scan_enable_eco$group]
  $net setSigType SIGNAL
  [$buffer findITerm Y] connect $net
  foreach member $members {
    [[lindex $member 0] findITerm SE] connect $net
  }
  set best ""
  dict for {name entry} $enables {
    lassign $entry enable_net enable_x enable_y sinks
    if {$sinks >= $fanout + $::env(ECO_ENABLE_EXTRA)} continue
    set distance [expr {abs($enable_x - $x) + abs($enable_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  lassign [dict get $enables $best] enable_net enable_x enable_y sinks
  [$buffer findITerm A] connect $enable_net
  dict set enables $best [list $enable_net $enable_x $enable_y [expr {$sinks + 1}]]
  say "scan_enable_buffer_eco$group drives [llength $members] registers from $best"
}

# scan: the new registers join chain 0 after the busy flag, on the core clock's phase 0, in an order that
# walks from one to the nearest next
set order_lines [split [string trimright [read [open $::env(SCAN_ORDER)]] \n] \n]
set position [lsearch -exact $order_lines "flop [plain_name $busy] [[$busy getMaster] getName]"]
set next_line [lindex $order_lines [expr {$position + 1}]]
if {$position < 0 || ![regexp {^flop (\S+) } $next_line -> next_name]} {
  error "eco: the busy flag is not followed by a flop in the scan order"
}
set next_inst [dict get $instances $next_name]
set chain_net [[$next_inst findITerm SI] getNet]
[$next_inst findITerm SI] disconnect
set remaining $added
set here [anchor $busy]
set ordered {}
while {[llength $remaining]} {
  set best 0
  set best_distance ""
  for {set index 0} {$index < [llength $remaining]} {incr index} {
    lassign [anchor [lindex $remaining $index]] x y
    set distance [expr {abs([lindex $here 0] - $x) + abs([lindex $here 1] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set inst [lindex $remaining $best]
  set remaining [lreplace $remaining $best $best]
  lappend ordered $inst
  set here [anchor $inst]
}
foreach inst $ordered {
  [$inst findITerm SI] connect $chain_net
  set chain_net [[$inst findITerm QN] getNet]
}
[$next_inst findITerm SI] connect $chain_net
set new_lines [lmap inst $ordered { string cat "flop " [plain_name $inst] " " [[$inst getMaster] getName] }]
set order_lines [linsert $order_lines [expr {$position + 1}] {*}$new_lines]
set stream [open $eco_dir/scan_order.txt w]
puts $stream [join $order_lines \n]
close $stream
say "chain_0_flops_added [llength $ordered]"

# repair of the change alone: the released cells are held, so that only new cells are sized and only
# the touched nets get buffers, and they stay where they are when the new cells are legalized
proc repair_change {stage pins_before} {
  set held {}
  set locked {}

  # the released nets that the change did not touch are held too, so that the repair does not buffer
  # the long wires of the released layout
  set held_nets {}
  dict for {name places} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $places} continue
    set net [$::block findNet $name]
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }

  set blockages [band_blockages]
  foreach inst [$::block getInsts] {
    if {![dict exists $::placed_before [$inst getName]]} continue
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  report_figures $::figures ${stage}_before_repair
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::reports/${stage}_setup.txt
  repair_design

  # shift paths first, which the new chain links add, then the functional ones with the last word on setup
  read_sdc [file join [file dirname $::env(SDC)] $::env(LEVEL).shift.sdc]
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
  set_mode func
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  repair_timing -setup
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  report_figures $::figures ${stage}_repaired
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# wires held as special wiring, and given back; a wire gives way where a shape of it on the lowest layers
# overlaps a new cell, widened by the margin, since there it may stand on the cell's pins or their access
proc hold_wires {margin} {
  set tile 1000
  set near {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::placed_before [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set x [expr {[lindex $area 0] / $tile}]} {$x <= [lindex $area 2] / $tile} {incr x} {
      for {set y [expr {[lindex $area 1] / $tile}]} {$y <= [lindex $area 3] / $tile} {incr y} {
        dict lappend near "$x $y" $area
      }
    }
  }
  set low_layers $::env(ECO_FREE_LAYERS)
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set held {}
  set released 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $::touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set close 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getBottomLayer] getName] : [[$shape getTechLayer] getName]}]
      if {$layer ni $low_layers} continue
      set x_min [$shape xMin]
      set y_min [$shape yMin]
      set x_max [$shape xMax]
      set y_max [$shape yMax]
      for {set x [expr {$x_min / $tile}]} {$x <= $x_max / $tile && !$close} {incr x} {
        for {set y [expr {$y_min / $tile}]} {$y <= $y_max / $tile && !$close} {incr y} {
          if {![dict exists $near "$x $y"]} continue
          foreach area [dict get $near "$x $y"] {
            lassign $area area_x_min area_y_min area_x_max area_y_max
            if {$x_min < $area_x_max && $x_max > $area_x_min && $y_min < $area_y_max && $y_max > $area_y_min} {
              set close 1
              break
            }
          }
        }
      }
      if {$close} break
    }
    if {$close} {
      incr released
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $net setSpecial
    lappend held $net
  }
  say "wires_held [llength $held] wires_free_over_new_cells $released"
  return $held
}

proc release_wires {held} {
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}

# incremental routing of the nets whose pins changed or moved since the round began
proc route_touched {pins_before} {
  dict for {name places} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $places} continue
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::touched $name 1
  }
  global_route -end_incremental

  # the router moves sound wires of other nets to make way for new ones, so every wire that the change did
  # not touch is held as special wiring while the touched nets are routed, except the wires on the lowest
  # layers over the new cells, which must give way to reach their pins
  set held [hold_wires $::env(ECO_HOLD_MARGIN_NM)]
  set routed [catch {detailed_route -output_drc $::reports/eco_drc.rpt -verbose 1} message]
  release_wires $held
  if {$routed} {
    say "held_route_failed $message"
    detailed_route -output_drc $::reports/eco_drc.rpt -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement -verbose
}

proc extracted_slack {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::eco_dir/final.spef
  read_spef $::eco_dir/final.spef
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  with_output_to_variable violators {report_check_types -max_slew -max_capacitance -violators}
  list [worst_slack -max] [worst_slack -min] [regexp -all {VIOLATED} $violators]
}

set touched {}
repair_change eco_placed $pins_before
route_touched $pins_before
lassign [extracted_slack] setup_slack hold_slack violators
say "routed_setup_ps [format %.1f $setup_slack]"
say "routed_hold_ps [format %.1f $hold_slack]"
say "routed_slew_and_load_violators $violators"

# what the first route left is repaired on the extracted wires, as a further round on the routed database
set round 1
while {($setup_slack < 0 || $hold_slack < 0 || $violators) && $round <= $::env(ECO_ROUNDS)} {
  remove_fillers
  set pins_round [net_pins]
  global_route -start_incremental
  repair_change eco_round$round $pins_before
  route_touched $pins_round
  lassign [extracted_slack] setup_slack hold_slack violators
  say "round_${round}_setup_ps [format %.1f $setup_slack]"
  say "round_${round}_hold_ps [format %.1f $hold_slack]"
  say "round_${round}_slew_and_load_violators $violators"
  incr round
}

# the frozen figures, counted against the released database
set added_count 0
set moved 0
set present {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  dict set present [$inst getName] 1
  if {![dict exists $placed_before [$inst getName]]} {
    incr added_count
  } elseif {[lindex [dict get $placed_before [$inst getName]] 0] ne [$inst getLocation]} {
    incr moved
  }
}
set removed_count 0
dict for {name place} $placed_before {
  if {![dict exists $present $name]} {
    incr removed_count
  }
}
say "cells_added $added_count"
say "cells_removed $removed_count"
say "cells_moved $moved"
say "nets_rerouted [dict size $touched]"

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.txt

# timing on the extracted routes at both corners, as the released top's final step reports it
set_mode func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_figures $figures final_func
unset_case_analysis [get_ports scan_en]
report_figures $figures final_scan_free
report_insertion $figures
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
puts [read [open $figures]]
