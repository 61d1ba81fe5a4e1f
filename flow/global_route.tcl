# Global routing stage: congestion, antennas, timing on routed parasitics
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_report.tcl
load_stage 4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Tracks
# The platform's tracks miss the cells' grid. The floorplan makes them at
# 0.48 um across and 0.42 um along the rows, and routing stops here if the
# database has others.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$grid eq "NULL"} {
    error "global route: $layer has no tracks"
  }
  set step_x [lindex [$grid getGridPatternX 0] 2]
  set step_y [lindex [$grid getGridPatternY 0] 2]
  if {$step_x != round(0.48 * $dbu) || $step_y != round(0.42 * $dbu)} {
    error "global route: $layer tracks are $step_x by $step_y database units, not 0.48 by 0.42 um"
  }
}

# Layers
# Adjustments keep Metal2 and Metal3 free for pin access, which halves
# detailed routing here.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

pin_access
global_route -congestion_report_file $::env(BUILD)/reports/congestion_grt.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing "global route"
report_clock_tree "global route"

# Repair on routed parasitics, which read slower than the placement's
# estimate. Each round of legalization reroutes only the nets it moved.
repair_design -slew_margin 25 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_grt_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.01 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_grt_timing.rpt

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(BUILD)/reports/antennas_grt.rpt
global_connect

estimate_parasitics -global_routing
report_stage_timing "repaired"
report_hold_buffers
report_clock_tree "repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -format end -group_path_count 5
write_guides $::env(BUILD)/route.guide
write_db $::env(BUILD)/5_1_grt.odb
