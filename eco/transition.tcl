# B0 step 1: data transitions to 0.8 ns on A0's routed database
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reroute.tcl
set build $::env(BUILD)
load_b0 $build/0_a0.odb $build/0_a0.spef
set block [ord::get_db_block]

report_b0_timing "A0 under B0's constraints"
report_check_types -max_slew -max_capacitance -max_fanout -violators

set_clock_wires $block FIXED
set before [net_pins $block]
set places [instance_places $block]

# Fill comes out here and goes back in the finishing step
remove_fillers
start_edits

# Buffers only, aimed 10% under each limit
allow_buffers_only
repair_design -slew_margin 10 -cap_margin 0
buffer_weak_drivers 0.8 10
report_edits "transition repair" $places [instance_places $block]

legalize_edits $block $places
route_edits $block $before $build/reports
report_edits "transition step" $places [instance_places $block]
write_db $build/1_transition.odb
