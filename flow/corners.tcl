set platform $::env(PLATFORM_DIR)

# the corners of this session, slow and fast unless a view names one alone
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
set kit_corners {slow SS typical TT fast FF}
define_corners {*}$corners

foreach corner $corners {
  set kit_corner [dict get $kit_corners $corner]
  foreach flavour {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_${release}.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib
  }

  # the SRAMs have a typical view alone, which serves every corner
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }

  # hardened blocks bring a view of their own for each corner
  foreach view $::env(BLOCK_LIBS) {
    read_liberty -corner $corner [string map [list _slow.lib _$corner.lib] $view]
  }
}
