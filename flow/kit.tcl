set platform $::env(PLATFORM_DIR)

# slow corner, which every stage before the tree is judged at
foreach flavour {RVT LVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach view $::env(BLOCK_LIBS) {
  read_liberty $view
}
