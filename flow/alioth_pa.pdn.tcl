set cut_pitch [list $::env(PDN_CUT_PITCH) $::env(PDN_CUT_PITCH)]
set low_cut_pitch [list $::env(PDN_LOW_CUT_PITCH) $::env(PDN_LOW_CUT_PITCH)]

# rails and M5/M6 straps in the strip, an M8/M9 mesh over the die for the bumps, and M7 straps under
# every other M9 strap. A stack of vias from M6 straight to M9 left M7 landing pads wider than M7 may be
# drawn across, and V6 cuts closer than their spacing rule
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing [expr {$::env(PDN_MESH_PITCH) / 2.0 - $::env(PDN_M7_WIDTH)}] \
  -pitch $::env(PDN_MESH_PITCH) -offset 1
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_MESH_WIDTH) -spacing [expr {$::env(PDN_MESH_PITCH) / 2.0 - $::env(PDN_MESH_WIDTH)}] \
  -pitch $::env(PDN_MESH_PITCH) -offset 1
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_MESH_WIDTH) -spacing [expr {$::env(PDN_M9_PITCH) / 2.0 - $::env(PDN_MESH_WIDTH)}] \
  -pitch $::env(PDN_M9_PITCH) -offset 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $low_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch

# the slices bring their supply out on M6, which the M7 straps meet
set slice_masters {}
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master findMTerm scan_in\[0\]] ne "NULL"} {
    lappend slice_masters [$master getName]
  } else {
    lappend memory_masters [$master getName]
  }
}
define_pdn_grid -name slices -voltage_domains CORE -macro -cells [lsort -unique $slice_masters] \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $low_cut_pitch

# upright macros take their supply from the M5 straps over their M4 pins; the staging macros lie on
# their side, which turns those pins parallel to M5, so they meet the M6 straps instead
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memory_masters] \
  -orient {R0 R180 MX MY} -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid memories -layers {M4 M5}
define_pdn_grid -name turned_memories -voltage_domains CORE -macro -cells [lsort -unique $memory_masters] \
  -orient {R90 R270 MXR90 MYR90} -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid turned_memories -layers {M4 M6}
