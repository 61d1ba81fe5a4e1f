# B0 step 2: what the routed edits left of the transitions and hold, on their own extraction
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reroute.tcl
source [file dirname [info script]]/edits.tcl
set build $::env(BUILD)
load_b0 $build/1_repair.odb $build/1_repair.spef
set block [ord::get_db_block]
check_annotation

report_b0_timing "after the repair step"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Records the leaf clock wires, which step 1 left FIXED
set_clock_wires $block FIXED
set before [net_pins $block]
set places [instance_places $block]
start_edits
allow_buffers_only

# The first step's buffers were sized before their wires existed, so the
# transitions are repaired again on the wires' extraction. Hold gets a
# smaller margin here, since its delays now come from routed wires.
repair_design -slew_margin 5 -cap_margin 0
buffer_weak_drivers 0.8 5
repair_hold 0.02 0.1 hold_b0_late
lassign [report_edits "touch-up" $places [instance_places $block]] added resized moved removed

# The database goes on unchanged where nothing was left to repair
if {$added + $resized + $moved + $removed} {
  legalize_edits $block $places
  route_edits $block $before $places $build/reports
  report_edits "touch-up step" $places [instance_places $block]
} else {
  puts "b0: touch-up step: nothing to repair, no routing"
}
write_db $build/2_touch_up.odb
