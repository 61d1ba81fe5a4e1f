# Buffer and delay-cell edits of the B0 steps

# Repair may only insert and size buffers and delay cells. Every other
# cell of the library is barred, and so is buf_1, which repair sizes on a
# wire load of zero because its new nets have no parasitics yet.
proc allow_buffers_only {} {
  set barred {}
  foreach cell [get_lib_cells */sg13g2_*] {
    if {![regexp {^sg13g2_(buf_(2|4|8|16)|dlygate4sd[123]_1)$} [get_name $cell]]} {
      lappend barred $cell
    }
  }
  set_dont_use $barred
}

# Nets that repair leaves near their transition limit because it may not
# size their driver, a gate or a flop. A buf_4 beside the driver takes the
# wire. The limit is tightened by the same margin as repair's while the
# pins are found, because routing the edits can add a few tens of ps: in
# run b2 two gate outputs passed at the hold step and read 0.82 and 0.84 ns
# after routing. Macro outputs are left alone, since each SRAM read ends
# in its wrapper flop with no cell between.
proc buffer_weak_drivers {limit margin} {
  set_max_transition [expr {$limit * (1.0 - $margin / 100.0)}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $limit [current_design]

  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set master [get_property [get_cells -of_objects $driver] ref_name]
      if {[regexp {^sg13g2_} $master] && ![regexp {^sg13g2_(buf|dlygate)} $master]} {
        dict set drivers [get_full_name $driver] $driver
      }
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name driver} $drivers {
    set iterm [sta::sta_to_db_pin $driver]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net [get_nets -of_objects $driver] -buffer_cell sg13g2_buf_4 \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name transition_b0_ -net_name transition_b0_net_
  }
  puts "b0: [dict size $drivers] gate and flop outputs within $margin% of their limit buffered beside the driver"
}

# Hold
# Each endpoint under the margin of hold slack at any corner gets a delay
# cell on its own branch, the net into that pin alone. Where setup through
# the pin can't carry the cell, the cell moves up the hold path to the
# first pin that can, so that it delays the short path and not the long
# ones.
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
proc insert_hold_cell {load prefix setup_margin} {
  global hold_count delay_cells
  set iterm [sta::sta_to_db_pin $load]
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell [insert_buffer -load_pins $load -buffer_cell [lindex $delay_cells 0] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${prefix}_${hold_count}_ -net_name ${prefix}_net_${hold_count}_]
  incr hold_count
  if {[get_property $load slack_max] < $setup_margin} {
    remove_buffers $cell
    return ""
  }
  return [get_full_name $cell]
}

proc repair_hold {hold_margin setup_margin prefix} {
  global delay_cells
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
        set placed [insert_hold_cell $load $prefix $setup_margin]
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
}
