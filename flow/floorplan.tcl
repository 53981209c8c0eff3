source [file dirname [info script]]/kit.tcl

# technology, cells in three threshold flavours, macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach abstract $::env(BLOCK_LEFS) {
  read_lef $abstract
}

read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# outline, macro and pin places, worked out from the netlist by plan.py
source $::env(RESULTS_DIR)/floorplan_plan.tcl
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# rows up to row_top and from band_bottom, which at the top keeps them to the strip below the slices and
# to the band of port buffers above them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > round($row_top * $dbu) && [$box yMin] < round($band_bottom * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# macros and hardened blocks
foreach {name x y orientation} $macro_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# placement regions by hierarchy, which the placer keeps to their members
foreach {name patterns box} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] [string map {\\ {}} [$inst getName]]]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  puts "region $name: $members instances"
}

# a register in the band takes along the gate that drives its D pin, which reads the stream ports there
foreach region [$block getRegions] {
  if {![string match band_* [$region getName]]} continue
  foreach inst [$region getRegionInsts] {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    foreach iterm [[$data getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getRegion] eq "NULL"} {
        $region addInst [$iterm getInst]
        puts "region [$region getName]: [[$iterm getInst] getName] drives [$inst getName]"
      }
    }
  }
}

# rows, halos and taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# pins
foreach {port layer x y} $pin_places {
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}

# utilization: cells and taps over the rows' part of the core less the macros there
lassign $core_area x0 y0 x1 y1
set y1 [expr {min($y1, $row_top)}]
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set overlap [expr {max(0.0, min([$box yMax] / double($dbu), $y1) - max([$box yMin] / double($dbu), $y0))}]
    set macro_area [expr {$macro_area + [$box getDX] / double($dbu) * $overlap}]
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set report [open $::env(RESULTS_DIR)/floorplan.txt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "tap_area_um2 %.1f" $tap_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]]
close $report
puts [read [open $::env(RESULTS_DIR)/floorplan.txt]]

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
