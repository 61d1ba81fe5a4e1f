# Detailed routing stage
source [file dirname [info script]]/load.tcl
load_stage 5_1_grt.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

detailed_route -output_drc $::env(BUILD)/reports/route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1

# Antennas left by the router, with a new route after each repair
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  detailed_route -output_drc $::env(BUILD)/reports/route_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $::env(BUILD)/reports/antennas_route.rpt

set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing, $rounds antenna rounds"
write_db $::env(BUILD)/5_2_route.odb
