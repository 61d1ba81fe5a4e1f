# Shift mode's constraints for the hand-off, as read on B0's final layout at the slow corner
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BUILD)/final.odb
read_spef $::env(BUILD)/final_slow.spef
set ::clock_tree_built 1
read_sdc $::env(B0_SDC_SHIFT)
file mkdir $::env(BUILD)/handoff
write_sdc -no_timestamp $::env(BUILD)/handoff/rfi_top_shift.sdc
