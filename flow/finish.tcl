# Finishing stage: fill, supplies, final database and DEF, timing on extracted parasitics
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_report.tcl
load_stage 5_2_route.odb

# Plain fill only, because IHP's decap cells break rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog $::env(BUILD)/final.v

# One extraction with the platform's rules serves both corners here.
# Sign-off extracts each corner on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/final.spef
read_spef $::env(BUILD)/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

report_stage_timing "extracted"
report_clock_tree "extracted"
report_macro_leaves
report_hold_buffers
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_checks -path_delay min -scenes slow -format end -group_path_count 5
