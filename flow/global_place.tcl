source [file dirname [info script]]/kit.tcl
read_db $::env(RESULTS_DIR)/2_2_power.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# the scan enable keeps its loads until the chains are stitched, which give it a tree by location
set_dont_touch [get_nets -of_objects [get_ports scan_en]]

# stream ports: a buffer under each pin of the north edge that meets a slice, in the band of rows above
# the slices, fixed there and kept in its slice's part of the band; the nets on both sides of it stay out of
# repair, since a repair buffer would be legalized into the strip and the wire would run down and back up
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set north [[$block getDieArea] yMax]
set stream_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [[$bterm getBBox] yMax] != $north} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$master getName] ni $::env(MACROS)} {
      lappend stream_ports $bterm
      break
    }
  }
}

# free room in each row of the band: its extent, and the cells already placed in it, the taps
set band_boxes {}
foreach region [$block getRegions] {
  if {[string match band_* [$region getName]]} {
    foreach box [$region getBoundaries] {
      lappend band_boxes $region $box
    }
  }
}
set band_cells {}
if {[llength $band_boxes]} {
  set band_bottom [tcl::mathfunc::min {*}[lmap {region box} $band_boxes { $box yMin }]]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [[$inst getBBox] yMax] > $band_bottom} {
      lappend band_cells [$inst getBBox]
    }
  }
}
set band_rows {}
foreach {region box} $band_boxes {
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} continue
    set x0 [expr {max([$row_box xMin], [$box xMin])}]
    set x1 [expr {min([$row_box xMax], [$box xMax])}]
    set taken {}
    foreach cell_box $band_cells {
      if {[$cell_box yMin] < [$row_box yMax] && [$cell_box yMax] > [$row_box yMin]
          && [$cell_box xMin] < $x1 && [$cell_box xMax] > $x0} {
        lappend taken [list [$cell_box xMin] [$cell_box xMax]]
      }
    }
    lappend band_rows [list $region $row $x0 $x1 [$row_box yMin] $taken]
  }
}
if {[llength $stream_ports] && ![llength $band_rows]} {
  error "[llength $stream_ports] stream ports and no band of rows for their buffers"
}

# the free site in a row nearest to x for a cell of the given width, or {} where the row has none near
proc nearest_site {row_entry x width site reach} {
  lassign $row_entry region row x0 x1 y taken
  set near {}
  foreach span $taken {
    if {[lindex $span 1] > $x - $reach && [lindex $span 0] < $x + $reach} {
      lappend near $span
    }
  }
  set candidates [list [expr {$x0 + round(($x - $x0) / double($site)) * $site}]]
  foreach span $near {
    lappend candidates [expr {$x0 + floor(([lindex $span 0] - $width - $x0) / double($site)) * $site}]
    lappend candidates [expr {$x0 + ceil(([lindex $span 1] - $x0) / double($site)) * $site}]
  }
  set best {}
  foreach left $candidates {
    set left [expr {int($left)}]
    if {$left < $x0 || $left + $width > $x1 || abs($left - $x) > $reach} continue
    set clear 1
    foreach span $near {
      if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq {} || abs($left - $x) < abs($best - $x))} {
      set best $left
    }
  }
  return $best
}

set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set width [$buffer_master getWidth]
set reach [expr {round(20 * $dbu)}]
set top_row [tcl::mathfunc::max 0 {*}[lmap entry $band_rows { lindex $entry 4 }]]
foreach bterm [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $stream_ports] {
  set name [$bterm getName]
  set clean [regsub -all {[^A-Za-z0-9]} $name _]
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set wanted [expr {$pin_x - $width / 2}]

  # the spot nearest the pin, counting the distance down from the band's top row as well
  set best {}
  foreach entry $band_rows {
    lassign $entry region row x0 x1 y
    if {$pin_x < $x0 || $pin_x >= $x1} continue
    set left [nearest_site $entry $wanted $width [$row getSpacing] $reach]
    if {$left eq {}} continue
    set cost [expr {abs($left - $wanted) + $top_row - $y}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $left [lsearch -exact $band_rows $entry]]
    }
  }
  if {$best eq {}} {
    error "no room in the band for the buffer of $name"
  }
  lassign $best cost left index
  lassign [lindex $band_rows $index] region row x0 x1 y taken
  lappend taken [list $left [expr {$left + $width}]]
  lset band_rows $index 5 $taken

  set net [$bterm getNet]
  set location [list [expr {$left / double($dbu)}] [expr {$y / double($dbu)}]]
  if {[$bterm getIoType] eq "INPUT"} {
    set inserted [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -location $location \
      -buffer_name port_buffer_$clean -net_name port_net_$clean]
  } else {
    set inserted [insert_buffer -load_pins [get_ports $name] -buffer_cell $::env(PORT_BUFFER) -location $location \
      -buffer_name port_buffer_$clean -net_name port_net_$clean]
  }
  set buffer [$block findInst [get_full_name $inserted]]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $left $y
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  $region addInst $buffer
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
puts "stream port buffers: [llength $stream_ports]"

global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(RESULTS_DIR)/3_1_global_place.odb
