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

# SRAM read-data outputs over 90% of the macros' 64 fF at the slow corner
# get a buffer beside the pin. repair_design leaves a macro's output as it
# is, and in run r8 the first step's routing gave u_bits_mem A_DOUT[0]
# 67.3 fF, which failed B0's electrical check.
set loaded_outputs 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set sta_net [get_nets [$net getName]]
    if {[$sta_net capacitance [sta::find_scene slow] max] > 57.6e-15} {
      lassign [$iterm getAvgXY] found x y
      insert_buffer -net $sta_net -buffer_cell sg13g2_buf_4 \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name macro_load_b0_ -net_name macro_load_b0_net_
      puts "b0: [$iterm getName] buffered beside the pin"
      incr loaded_outputs
    }
  }
}
puts "b0: $loaded_outputs SRAM outputs over 57.6 fF buffered"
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
# Nets that the router left as they were get their own wires back
original_wires $block
write_db $build/2_touch_up.odb
