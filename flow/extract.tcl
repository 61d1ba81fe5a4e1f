# Parasitics of a routed database, in a session of its own, because
# extraction drops the router's patches from the database it runs on
source [file dirname [info script]]/load.tcl
load_stage $::env(EXTRACT_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
