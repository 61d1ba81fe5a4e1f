# Hand-off views of the final layout for one corner and mode: the Liberty
# timing model in the func mode, the SDC of the mode at the slow corner, and
# the abstract LEF once. Each corner and mode runs in a session of its own,
# because with several corners loaded a model can take another corner's
# delays.
set corner $::env(HANDOFF_CORNER)
set mode func
set sdc $::env(SDC_FILE)
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  set sdc $::env(HANDOFF_SDC)
}
set libraries [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) typ $::env(TYP_LIB_FILES)] $corner]
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(BUILD)/final.odb
set spef [dict get [list slow final_slow.spef fast final_fast.spef typ final.spef] $corner]
read_spef $::env(BUILD)/$spef
set ::clock_tree_built 1
read_sdc $sdc

set folder $::env(BUILD)/handoff
file mkdir $folder
if {$corner eq "slow"} {
  write_sdc -no_timestamp $folder/rfi_top_$mode.sdc
}

# The integrator gives the ports their own drivers, so the model counts none
if {$mode eq "func"} {
  set_drive 0 [all_inputs]
  write_timing_model -library_name rfi_top_$corner $folder/rfi_top_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/rfi_top.lef
  }
}
