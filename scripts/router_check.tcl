# The finishing step's router check alone, on any routed database: every
# clock wire ROUTED, every wire in the form that the router reads correctly
# (eco/wire_form.tcl). Fails if the check leaves a marker.
#   CHECK_ODB     the database
#   CHECK_REPORT  the router's report
#   CHECK_LIST    1: list the markers for the finishing step's reroute and
#                 do not fail on them
set eco [file dirname [info script]]/../eco
source $eco/reroute.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_clock_wires $block ROUTED
readable_wires $block
drt::check_drc -output_file $::env(CHECK_REPORT)
set markers [router_markers $::env(CHECK_REPORT)]
set between 0
foreach marker $markers {
  lassign $marker layer x0 y0 x1 y1 nets
  if {[llength [lsort -unique $nets]] > 1} {
    incr between
  }
  puts "route: marker on $layer at $x0 $y0 - $x1 $y1, nets $nets"
}
puts "route: [llength $markers] markers in the router's check of $::env(CHECK_ODB), $between of them between nets"
if {[llength $markers] && !([info exists ::env(CHECK_LIST)] && $::env(CHECK_LIST) eq "1")} {
  error "router check: [llength $markers] markers"
}
