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
set block [ord::get_db_block]

# The router's check of the written wires, with every clock wire ROUTED,
# since the check passes over FIXED wires, and every wire in the form
# that the router reads correctly (eco/wire_form.tcl). Data nets in a
# marker are routed again once, with the clock wires FIXED, and what is
# left is reported; make b0-own-checks fails on any marker left.
source [file dirname [info script]]/reroute.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
file mkdir $build/reports
set check_report $build/reports/finish_drc.rpt

proc report_router_check {report title} {
  set markers [router_markers $report]
  set between 0
  foreach marker $markers {
    lassign $marker layer x0 y0 x1 y1 nets
    if {[llength [lsort -unique $nets]] > 1} {
      incr between
    }
  }
  puts "route: [llength $markers] markers in the router's check $title, $between of them between nets"
  foreach marker [lrange $markers 0 19] {
    lassign $marker layer x0 y0 x1 y1 nets
    puts "route: marker on $layer at $x0 $y0 - $x1 $y1, nets $nets"
  }
  return [llength $markers]
}

set_clock_wires $block ROUTED
readable_wires $block
drt::check_drc -output_file $check_report
if {[report_router_check $check_report "of $start"]} {
  set_clock_wires $block FIXED
  start_edits
  set torn [tear_up_marker_nets $block $check_report]
  global_route -end_incremental -congestion_report_file $build/reports/finish_congestion.rpt
  route_details $block -output_drc $build/reports/finish_route_drc.rpt -verbose 1 -droute_end_iter 64
  puts "route: $torn data nets in the markers routed again, [detailed_route_num_drvs] router violations"
  set_clock_wires $block ROUTED
  readable_wires $block
  drt::check_drc -output_file $check_report
  report_router_check $check_report "after the new route"
}
original_wires $block
set_clock_wires $block ROUTED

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
