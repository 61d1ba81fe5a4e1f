# Finishing stage: fill, supplies, final database and DEF, timing on extracted parasitics
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/parasitics.tcl
load_stage 5_4_hold.odb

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

extract_corners $::env(BUILD)/final.spef
read_spef -corner slow $::env(BUILD)/final_slow.spef
read_spef -corner fast $::env(BUILD)/final_fast.spef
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

# Estimate of the B0 edits from this database: nets over B0's 0.8 ns
# transition, and hold endpoints that its 60 ps of uncertainty would fail
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr instances
  }
}
puts "b0: A0 transition violations [sta::max_slew_violation_count], hold endpoints violated [sta::endpoint_violation_count min]"
set_max_transition 0.8 [current_design]
set_clock_uncertainty -hold 0.06 [all_clocks]
set slew_nets [sta::max_slew_violation_count]
set hold_endpoints [sta::endpoint_violation_count min]
puts [format "b0: %d pins over 0.8 ns, %d hold endpoints under 60 ps, %d instances (%.2f%% if each takes one edit)" \
  $slew_nets $hold_endpoints $instances [expr {100.0 * ($slew_nets + $hold_endpoints) / $instances}]]
