# Global placement stage: port buffers, pins next to their logic, timing-driven placement
source [file dirname [info script]]/load.tcl
load_stage 2_floorplan.odb
set block [ord::get_db_block]

buffer_ports

# A quick first placement without pins, so that the pins go next to their logic
global_placement -skip_io -skip_nesterov_place -density $::env(PLACE_DENSITY)
source [file dirname [info script]]/pins.tcl

set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options

estimate_parasitics -placement
report_stage_timing "global placement"
write_db $::env(BUILD)/3_1_place_gp.odb
