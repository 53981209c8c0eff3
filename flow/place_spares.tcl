source [file dirname [info script]]/kit.tcl
read_db $::env(RESULTS_DIR)/3_1_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# keep-outs: the macros and blocks with their halos, the band above the slices and the channels between
# the slices
set halo [expr {round(($::env(MACRO_HALO) + 1) * $dbu)}]
set keep_out {}
set macros {}
set block_bottom {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  lappend macros $box
  lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[$master getName] ni $::env(MACROS)} {
    set bottom [expr {[$box yMin] - $halo}]
    if {$block_bottom eq {} || $bottom < $block_bottom} {
      set block_bottom $bottom
    }
  }
}
if {$block_bottom ne {}} {
  lappend keep_out [list [$core xMin] $block_bottom [$core xMax] [$core yMax]]
}
foreach region [$block getRegions] {
  if {[string match band_* [$region getName]]} {
    foreach box [$region getBoundaries] {
      lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
# a channel: a point whose distances to its two nearest macros or blocks add up to SPARE_CHANNEL_MAX at most
proc box_distance {box x y} {
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  expr {hypot($dx, $dy)}
}

proc in_channel {x y} {
  if {![info exists ::env(SPARE_CHANNEL_MAX)]} {
    return 0
  }
  set distances [lsort -real [lmap box $::macros { box_distance $box $x $y }]]
  expr {[llength $distances] > 1 && [lindex $distances 0] + [lindex $distances 1] <= $::env(SPARE_CHANNEL_MAX) * $::dbu}
}

proc allowed {x y} {
  foreach box $::keep_out {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  expr {![in_channel $x $y]}
}

# the logic area, sampled on a fine grid over the rows outside the keep-outs, so that the groups cover the
# cells that the tree and repair add later as well as those placed now
set step [expr {round($::env(SPARE_SAMPLE_STEP) * $dbu)}]
set logic {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    if {[allowed $x $y]} {
      lappend logic [list $x $y]
    }
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_per_step [expr {max(1, $step / $row_height)}]
set logic [lmap point $logic {
  if {(([lindex $point 1] - [$core yMin]) / $row_height) % $rows_per_step} continue
  set point
}]
if {![llength $logic]} {
  error "no logic area to place spares in"
}

proc nearest_group {x y} {
  set best {}
  foreach group $::groups {
    lassign $group gx gy
    set distance [expr {hypot($x - $gx, $y - $gy)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# the point of the logic area nearest a given one
proc nearest_cell {x y cells} {
  set best {}
  foreach cell $cells {
    lassign $cell cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $cx $cy]
    }
  }
  lrange $best 1 2
}

proc centroid {cells} {
  set sx 0.0
  set sy 0.0
  foreach cell $cells {
    lassign $cell x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {$sx / [llength $cells]}] [expr {$sy / [llength $cells]}]
}

# one group in each square of the grid that is at least a quarter logic area, at the point of that area
# nearest its centroid
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set xs [lmap cell $logic { lindex $cell 0 }]
set ys [lmap cell $logic { lindex $cell 1 }]
set x_origin [tcl::mathfunc::min {*}$xs]
set y_origin [tcl::mathfunc::min {*}$ys]
set squares {}
foreach cell $logic {
  lassign $cell x y
  dict lappend squares [list [expr {($x - $x_origin) / $pitch}] [expr {($y - $y_origin) / $pitch}]] $cell
}
set full [expr {($pitch / $step) * ($pitch / ($rows_per_step * $row_height))}]
set groups {}
foreach key [lsort -dictionary [dict keys $squares]] {
  set cells [dict get $squares $key]
  if {[llength $cells] < $full / 4} continue
  lappend groups [nearest_cell {*}[centroid $cells] $cells]
}

# groups are added where the area lies farther than the reach, less a margin for the legalization, from
# every group: at the centroid of the uncovered points round the farthest one
set reach [expr {($::env(SPARE_REACH) - $::env(SPARE_REACH_MARGIN)) * $dbu}]
for {set round 0} {$round < 100} {incr round} {
  set farthest {}
  set uncovered {}
  foreach cell $logic {
    set distance [nearest_group {*}$cell]
    if {$distance > $reach} {
      lappend uncovered $cell
      if {$farthest eq {} || $distance > [lindex $farthest 0]} {
        set farthest [list $distance {*}$cell]
      }
    }
  }
  if {$farthest eq {}} break
  lassign $farthest distance fx fy
  set near [lmap cell $uncovered {
    lassign $cell x y
    if {hypot($x - $fx, $y - $fy) > $reach} continue
    set cell
  }]
  lappend groups [nearest_cell {*}[centroid $near] $near]
}
if {$farthest ne {}} {
  error "logic remains farther than $::env(SPARE_REACH) um from every spare group"
}

# groups are numbered from the south-west, row by row of the grid
set groups [lsort -command {apply {{a b} {
  set row_a [expr {[lindex $a 1] / $::pitch}]
  set row_b [expr {[lindex $b 1] / $::pitch}]
  if {$row_a != $row_b} { return [expr {$row_a - $row_b}] }
  expr {[lindex $a 0] - [lindex $b 0]}
}}} $groups]

# the mix of each group, widest cells first, in rows of about the group's width round its centre
set mix {}
foreach entry $::env(SPARE_MIX) {
  lassign [split $entry :] name count
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the kit"
  }
  lappend mix [list $master $count]
}
set mix [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}
}}} $mix]
set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_pin [lindex [lmap term [$tie_master getMTerms] {
  if {[$term getSigType] ne "SIGNAL"} continue
  $term getName
}] 0]
set row_width [expr {round($::env(SPARE_ROW_WIDTH) * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

if {[info exists ::env(SCAN_HEAD_CLOCK)]} {
  set clock_net [[[$block findInst $::env(SCAN_HEAD_CLOCK)] findITerm Y] getNet]
} else {
  set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
}
set enable_net [[$block findBTerm scan_en] getNet]
set enable_held [$enable_net isDoNotTouch]
$enable_net setDoNotTouch 0

proc row_at {y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return {}
}

set spares 0
set flops 0
set index 0
foreach group $groups {
  lassign $group gx gy
  set prefix [format spare_g%03d $index]
  set row [row_at $gy]
  if {$row eq {}} {
    error "spare group $index at ($gx, $gy) stands in no row"
  }
  set base_y [[$row getBBox] yMin]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm $tie_pin] connect $tie_net

  set cells [list $tie]
  set number 0
  foreach entry $mix {
    lassign $entry master count
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${prefix}_$number]
      incr number
      incr spares
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $enable_net }
          SI { }
          default { $iterm connect $tie_net }
        }
      }
      if {[string match SDFH* [$master getName]]} {
        incr flops
      }
      lappend cells $inst
    }
  }

  # rows of the group alternate above and below its centre row
  set rows {}
  set current {}
  set used 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$used + $width > $row_width && [llength $current]} {
      lappend rows $current
      set current {}
      set used 0
    }
    lappend current $inst
    incr used $width
  }
  lappend rows $current
  set offset 0
  foreach row_cells $rows {
    set y [expr {$base_y + $offset * $row_height}]
    set offset [expr {$offset > 0 ? -$offset : 1 - $offset}]
    set width 0
    foreach inst $row_cells {
      incr width [[$inst getMaster] getWidth]
    }
    set x [expr {$gx - $width / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set row [row_at $y]
    foreach inst $row_cells {
      if {$row ne {}} {
        $inst setOrient [$row getOrient]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
  }

  # spares and their ties stay out of every repair; the flops are freed only while the chains are stitched
  # and the clock tree is built, which connect them
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  incr index
}

$enable_net setDoNotTouch $enable_held

# each revision bit's tie cell gets one of the other value beside it, so that a change of the metal layers
# alone can turn the bit over. The pairs stand fixed in one row where placement put the ties, clear of the
# taps, since legalization would otherwise part them
set alternates 0
if {[info exists ::env(REVISION_TIES)]} {
  set high [$db findMaster TIEHIx1_ASAP7_75t_R]
  set low [$db findMaster TIELOx1_ASAP7_75t_R]
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match $::env(REVISION_TIES) [plain_name $inst]]} {
      lappend ties $inst
    }
  }
  if {[llength $ties] != 8} {
    error "[llength $ties] revision tie cells match $::env(REVISION_TIES), where the ID register has eight"
  }
  set ties [lsort -dictionary -command {apply {{a b} { string compare [plain_name $a] [plain_name $b] }}} $ties]
  lassign [centroid [lmap inst $ties { centre $inst }]] tx ty
  set row [row_at [expr {round($ty)}]]
  set row_box [$row getBBox]
  set pair_width [expr {[$high getWidth] + [$low getWidth]}]
  set width [expr {[llength $ties] * $pair_width}]
  set fixed {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "LOCKED" || [$inst isFixed]} {
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        lappend fixed [list [$box xMin] [$box xMax]]
      }
    }
  }
  set x [expr {[$core xMin] + ((round($tx) - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
  while {1} {
    set clash {}
    foreach span $fixed {
      if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
        set clash $span
        break
      }
    }
    if {$clash eq {}} break
    set x [expr {[$core xMin] + (([lindex $clash 1] - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
  }
  foreach inst $ties {
    set name [plain_name $inst]
    if {![regexp {revision_bit_(\d+)} $name -> bit]} {
      error "no bit number in the revision tie cell $name"
    }
    set other [expr {[string match TIEHI* [[$inst getMaster] getName]] ? $low : $high}]
    set alternate [odb::dbInst_create $block $other revision_alternate_$bit]
    foreach cell [list $inst $alternate] {
      $cell setOrient [$row getOrient]
      $cell setLocation $x [$row_box yMin]
      $cell setPlacementStatus FIRM
      $cell setDoNotTouch 1
      incr x [[$cell getMaster] getWidth]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr alternates
  }
}

set figures [open $::env(RESULTS_DIR)/spares_placed.txt w]
puts $figures "groups [llength $groups]"
puts $figures "spares $spares"
puts $figures "spare_flops $flops"
puts $figures "logic_area_points [llength $logic]"
puts $figures "revision_alternates $alternates"
close $figures
puts [read [open $::env(RESULTS_DIR)/spares_placed.txt]]

write_db $::env(RESULTS_DIR)/3_1_spares.odb
