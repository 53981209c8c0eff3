source [file dirname [info script]]/corners.tcl
read_db $::env(RESULTS_DIR)/final.odb
set corner [lindex $corners 0]

# parasitics of the routed level as the final stage extracts them, in a session with this corner alone
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_DIR)/$::env(LEVEL)_$corner.spef
