# B0 step 2: what is left of the transitions, then hold at 60 ps of uncertainty
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reroute.tcl
set build $::env(BUILD)
load_b0 $build/1_transition.odb $build/1_transition.spef
set block [ord::get_db_block]
check_annotation

report_b0_timing "after the transition step"
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before [net_pins $block]
set places [instance_places $block]
start_edits
allow_buffers_only

# Transitions
# What the first step left over 0.72 ns, now on the extraction of its own
# wires: its new buffers were sized before those wires existed
repair_design -slew_margin 10 -cap_margin 0
buffer_weak_drivers 0.8 10
report_edits "second transition repair" $places [instance_places $block]

# Hold
# Each endpoint under 50 ps of hold slack at any corner gets a delay cell
# on its own branch, the net into that pin alone. Where setup through the
# pin can't carry the cell, the cell moves up the hold path to the first
# pin that can, so that it delays the short path and not the long ones.
#
# The margin covers what the routing of this step's edits moves: new
# wires beside the clock nets, and the macros' hold time, which grows as
# the transition repair sharpens their input slews. In run b1 a bank input
# went from +27 ps before the ECO to -2 ps after it, with a 20 ps margin:
# 9 ps later bank clock (its double-width net was then routed afresh),
# 12 ps more hold time, 7 ps faster data.
set hold_margin 0.05
set setup_margin 0.1
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_count 0

# Pins are handled as objects, since names with brackets read back as patterns
proc worst_hold {pin} {
  return [get_property $pin slack_min]
}

proc hold_endpoints {margin} {
  set pins {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000 -slack_max $margin] {
    if {[$end check_role] eq "hold"} {
      set pin [[$end vertex] pin]
      dict set pins [get_full_name $pin] $pin
    }
  }
  return [dict values $pins]
}

# Input pins of the worst hold path to an endpoint, from the endpoint back
# to the launching register or port
proc hold_path_inputs {endpoint} {
  set end [lindex [sta::find_timing_paths -path_delay min -to $endpoint -group_path_count 1] 0]
  set inputs {}
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port] || [get_property $pin is_register_clock]} {
      break
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    }
  }
  return $inputs
}

# The new cell's name takes the load's hierarchy and a number at its end
proc insert_hold_cell {load} {
  global block hold_count delay_cells setup_margin
  set iterm [sta::sta_to_db_pin $load]
  lassign [$iterm getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  set cell [insert_buffer -load_pins $load -buffer_cell [lindex $delay_cells 0] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_b0_${hold_count}_ -net_name hold_b0_net_${hold_count}_]
  incr hold_count
  if {[get_property $load slack_max] < $setup_margin} {
    remove_buffers $cell
    return ""
  }
  return [get_full_name $cell]
}

foreach pass {1 2 3} {
  set endpoints [hold_endpoints $hold_margin]
  if {![llength $endpoints]} {
    break
  }
  puts "b0: hold pass $pass, [llength $endpoints] endpoints under [expr {1000 * $hold_margin}] ps"
  foreach endpoint $endpoints {
    if {[worst_hold $endpoint] >= $hold_margin} {
      continue
    }
    set placed ""
    foreach load [lrange [hold_path_inputs $endpoint] 0 7] {
      set placed [insert_hold_cell $load]
      if {$placed ne ""} {
        break
      }
    }
    if {$placed eq ""} {
      puts "b0: no pin on the hold path to [get_full_name $endpoint] has the setup slack for a delay cell"
      continue
    }

    # A larger cell where the smallest is not enough
    foreach cell [lrange $delay_cells 1 end] {
      if {[worst_hold $endpoint] >= $hold_margin} {
        break
      }
      set previous [get_property [get_cells $placed] ref_name]
      replace_cell $placed $cell
      if {[get_property [get_pins $placed/X] slack_max] < $setup_margin} {
        replace_cell $placed $previous
        break
      }
    }
    puts [format "b0: %s %s before %s, hold %+.3f ns" $placed [get_property [get_cells $placed] ref_name] \
      [get_full_name $load] [worst_hold $endpoint]]
  }
}
puts "b0: [llength [hold_endpoints $hold_margin]] hold endpoints left under [expr {1000 * $hold_margin}] ps"
report_edits "hold repair" $places [instance_places $block]

# Setup after the edits, on the estimate of the new nets
report_b0_timing "after the hold repair"

legalize_edits $block $places
route_edits $block $before $build/reports
report_edits "hold step" $places [instance_places $block]
write_db $build/2_hold.odb
