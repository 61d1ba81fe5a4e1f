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

# The router's own check on the written wires, in a session of its own.
# In run r8 the ECO session's last pass ended with 0 violations, yet B0's
# sign-off found two Metal2 spacing markers between held clock wires and
# data nets, so the check reads the database afresh. Read that way, A0's
# routed clock wires give some 470 markers of a net against itself (run
# r10), which sign-off's routing and DRC checks do not see, so only
# markers between two nets count. Data nets in such a marker are routed
# again once, with the clock wires FIXED, and what is left is reported.
source [file dirname [info script]]/reroute.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
file mkdir $build/reports
set check_report $build/reports/finish_drc.rpt

proc markers_between_nets {report title} {
  set between {}
  set single 0
  foreach marker [router_markers $report] {
    if {[llength [lsort -unique [lindex $marker 5]]] > 1} {
      lappend between $marker
    } else {
      incr single
    }
  }
  puts "route: [llength $between] markers in the router's check $title, $single more of one net alone"
  foreach marker $between {
    lassign $marker layer x0 y0 x1 y1 nets
    puts "route: marker on $layer at $x0 $y0 - $x1 $y1, nets $nets"
  }
  return $between
}

drt::check_drc -output_file $check_report
set markers [markers_between_nets $check_report "of $start"]
if {[llength $markers]} {
  set_clock_wires $block FIXED
  start_edits
  set torn [tear_up_marker_nets $block $check_report]
  global_route -end_incremental -congestion_report_file $build/reports/finish_congestion.rpt
  detailed_route -output_drc $build/reports/finish_route_drc.rpt -verbose 1 -droute_end_iter 64
  puts "route: $torn data nets in the markers routed again, [detailed_route_num_drvs] router violations"
  drt::check_drc -output_file $check_report
  markers_between_nets $check_report "after the new route"
}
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
