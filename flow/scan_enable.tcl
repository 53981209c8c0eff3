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
