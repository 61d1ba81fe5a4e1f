# B0 finishing step: fill, final database, DEF and netlist, and the extraction of each corner
source [file dirname [info script]]/../flow/parasitics.tcl
source [file dirname [info script]]/wire_type.tcl
set build $::env(BUILD)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
# B0 finishes its touch-up step, C0 its edit step
set start 2_touch_up.odb
if {[info exists ::env(ECO_FINISH_START)]} {
  set start $::env(ECO_FINISH_START)
}
read_db $build/$start
set_clock_wires [ord::get_db_block] ROUTED

# Plain fill, as in A0. The database is written before the extraction,
# which drops the router's patches.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
extract_corners $build/final.spef
