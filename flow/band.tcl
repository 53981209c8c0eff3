# the band above the slices holds the stream ports' buffers and the cells on their nets, and each slice's
# handshake register; a buffer that placement or repair adds on a net of the register joins its region, and
# leaves it here so that legalization moves it out of the band
proc clear_band {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    if {![regexp {^band_slice(\d+)$} [$region getName] -> index]} continue
    set patterns [string map [list INDEX $index] $::env(BAND_CELLS)]
    foreach inst [$region getRegionInsts] {
      set name [$inst getName]
      if {[llength [lmap pattern $patterns { if {[string match $pattern $name]} { list 1 } continue }]]} continue
      set stream 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch] && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          set stream 1
        }
      }
      if {!$stream} {
        $region removeInst $inst
        puts "$name leaves [$region getName]"
      }
    }
  }
}
