# Placement stage: electrical repair and legalization
source [file dirname [info script]]/load.tcl
load_stage 3_1_place_gp.odb
set block [ord::get_db_block]

source [file dirname [info script]]/scan.tcl

# Slew, capacitance, fanout and long wires
estimate_parasitics -placement
repair_design
report_stage_timing "repaired"

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage_timing "placed"
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_checks -path_delay min -scenes fast -digits 3
write_db $::env(BUILD)/3_place.odb
write_def $::env(BUILD)/3_place.def

# Congestion estimate: a global route with the adjustments planned for the
# routing stage, which keep Metal2 and Metal3 free for pin access. Its table
# ends the log, and the database is not written again.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -verbose -congestion_report_file $::env(BUILD)/reports/congestion.rpt
