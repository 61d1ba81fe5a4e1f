# B0 step 1: data transitions to 0.8 ns, then hold at 60 ps of uncertainty, on A0's routed database
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reroute.tcl
source [file dirname [info script]]/edits.tcl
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
allow_buffers_only

# Transitions, with buffers aimed 10% under each limit
repair_design -slew_margin 10 -cap_margin 0
buffer_weak_drivers 0.8 10
report_edits "transition repair" $places [instance_places $block]

# Hold
# The new nets of the transition repair have no wires yet, so their
# delays here are short and err on the side of hold. The margin covers
# what the routing of the edits moves: new wires beside the clock nets,
# and the macros' hold time, which grows as the transition repair
# sharpens their input slews. In run b1 a bank input went from +27 ps
# before the ECO to -2 ps after it, with a 20 ps margin: 9 ps later bank
# clock (its double-width net was then routed afresh), 12 ps more hold
# time, 7 ps faster data.
repair_hold 0.05 0.1 hold_b0
report_edits "hold repair" $places [instance_places $block]
report_b0_timing "after the edits, on the estimate of the new nets"

legalize_edits $block $places
route_edits $block $before $places $build/reports
report_edits "repair step" $places [instance_places $block]
# Nets that the router left as they were get their own wires back
original_wires $block
write_db $build/1_repair.odb
