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

# The router keeps the design that it first reads for the rest of a
# session and sees no wire written after that, so the router's check of
# the step's database runs in a session of its own (FINISH_CHECK). Data
# nets in its markers are routed again here, with the clock wires FIXED,
# and make router-check judges the final database.
source [file dirname [info script]]/reroute.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
file mkdir $build/reports

set markers [router_markers $::env(FINISH_CHECK)]
set between 0
set data_nets {}
foreach marker $markers {
  lassign $marker layer x0 y0 x1 y1 nets
  if {[llength [lsort -unique $nets]] > 1} {
    incr between
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
      lappend data_nets $name
    }
  }
  puts "route: marker on $layer at $x0 $y0 - $x1 $y1, nets $nets"
}
puts "route: [llength $markers] markers in the router's check of $start, $between of them between nets"

set_clock_wires $block FIXED
if {[llength $data_nets]} {
  start_edits
  set torn [tear_up_marker_nets $block $::env(FINISH_CHECK)]
  global_route -end_incremental -congestion_report_file $build/reports/finish_congestion.rpt
  route_details $block -output_drc $build/reports/finish_route_drc.rpt -verbose 1 -droute_end_iter 64
  puts "route: $torn data nets in the markers routed again, [detailed_route_num_drvs] router violations"
  report_lost_clock_wires $block "the finishing route"
  restore_clock_wires $block
} else {
  puts "route: no data net in the markers, no routing"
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
