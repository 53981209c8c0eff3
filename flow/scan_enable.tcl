# the scan enable tree's leaf nets, those that reach a scan flop, a latch, a slice or any other cell than a
# buffer, are held through the repairs, since repair would merge them into nets of twice SCAN_ENABLE_FANOUT.
# The nets above them, which join the leaf buffers across the die, are left to the repair, so that their
# slew is mended; a held trunk from the port to twenty leaf buffers reached 1.28 ns of slew against 320 ps.
proc hold_scan_enable_leaves {block} {
  set nets [list [[$block findBTerm scan_en] getNet]]
  set held {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        set leaf 1
      }
    }
    if {$leaf && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

# repair may rebuffer the nets above the leaves into one with more than SCAN_ENABLE_FANOUT loads; each load
# over the limit moves to the nearest net of the tree above the leaves with room, and never to one below it
proc enable_loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc below {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [enable_loads [lindex $nets $index]] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc balance_scan_enable {block} {
  set limit $::env(SCAN_ENABLE_FANOUT)
  set tree [below [[$block findBTerm scan_en] getNet]]
  set moved 0
  foreach net $tree {
    if {[$net isDoNotTouch]} continue
    set loads [enable_loads $net]
    if {[llength $loads] <= $limit} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] dx dy
    set loads [lsort -integer -decreasing -command {apply {{a b} {
      upvar dx dx dy dy
      lassign [[$a getInst] getLocation] ax ay
      lassign [[$b getInst] getLocation] bx by
      expr {(abs($ax - $dx) + abs($ay - $dy)) - (abs($bx - $dx) + abs($by - $dy))}
    }}} $loads]
    foreach iterm [lrange $loads 0 [expr {[llength $loads] - $limit - 1}]] {
      lassign [[$iterm getInst] getLocation] x y
      set own [expr {[string match BUF* [[[$iterm getInst] getMaster] getName]]
        ? [below [[[$iterm getInst] findITerm Y] getNet]] : {}}]
      set best {}
      foreach other $tree {
        if {$other eq $net || [$other isDoNotTouch] || $other in $own} continue
        if {[llength [enable_loads $other]] >= $limit} continue
        set other_driver [$other getFirstOutput]
        if {$other_driver eq "NULL"} continue
        lassign [[$other_driver getInst] getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $other]
        }
      }
      if {$best eq {}} {
        error "scan enable net [$net getName] has more than $limit loads, and no net of the tree has room for them"
      }
      $iterm disconnect
      $iterm connect [lindex $best 1]
      incr moved
    }
  }
  return $moved
}
