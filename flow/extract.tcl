# Parasitics of a routed database, in a session of its own, because
# extraction drops the router's patches from the database it runs on
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/parasitics.tcl
load_stage $::env(EXTRACT_ODB)
extract_corners $::env(EXTRACT_SPEF)
