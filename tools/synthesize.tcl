set level $::env(LEVEL)
set reports $::env(REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

# slow corner, three threshold flavours, then the macros
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# flip-flops are DFFHQNx1 alone, whose scan twin SDFHx1 replaces them after the floorplan
# the weak cells stay out as in the platform
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DFFASR* SDF* DHL* DLL*
}

# registers keep their names, places and polarity, so that the netlist pairs with the RTL register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set options [list -top $level]
foreach box $::env(BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SOURCES)
link_design

# clock gates and clock multiplexers stay as instantiated, also where an enable is constant
set_dont_touch [get_cells {*u_icg *u_mux}]

# each revision bit keeps its own tie cell and net up to the read mux, so that a metal change can move the net
set_dont_touch [get_cells {*u_revision_bit_*.u_tie}]
set_dont_touch [get_nets {*u_revision_bit_*.value}]

read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $reports/stages

report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
report_estimate > $reports/estimate.txt
write_netlist $::env(OUTPUT)
