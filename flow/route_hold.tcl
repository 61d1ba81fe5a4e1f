# Setup and hold on the extraction of the repaired routes
#
# The route repair times the wires as they were before its own edits, and
# its buffers and the nets that it routes again change the load of the
# wires beside them. In run r5 it ended at +0.020 ns of hold and the final
# extraction found -0.006 ns at the fast corner on u_sym_mem0 A_DIN[4]. A
# neighbouring net that ran beside that input was buffered and routed
# elsewhere, so the input lost 18 fF of load, its sharper edge raised
# the macro's hold time by 20 ps and the data came 10 ps sooner.
# Each round here extracts the database as the final stage does, repairs
# hold where the plan's 10 ps of margin is missing and routes the changed
# nets again, until an extraction is clean.
# Setup is repaired in the same rounds. In run r7 the route repair ended
# with setup met on its own estimates, and the extraction of its routes
# found -0.087 ns at the slow corner, on a chain of placement buffers
# into u_exc/lane_centre whose new fanout buffers had been routed longer
# than the repair assumed.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_report.tcl
load_stage 5_3_repair.odb
set ::clock_tree_built 1
set block [ord::get_db_block]

# Pins and places of every signal net
proc net_pins {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list [$iterm getName] {*}[[$iterm getInst] getLocation] [[[$iterm getInst] getMaster] getName]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# Extraction of the database as it stands, in a session of its own because
# extraction drops the router's patches from the database it runs on. The
# constraints are read again after the parasitics, as in the final stage,
# so that the port budgets take the extracted clock arrival.
proc read_extraction {title} {
  write_db $::env(BUILD)/5_4_extract.odb
  set ::env(EXTRACT_ODB) 5_4_extract.odb
  set ::env(EXTRACT_SPEF) $::env(BUILD)/5_4_extract.spef
  exec {*}$::env(EXTRACT_COMMAND) >@ stdout 2>@ stderr
  read_spef -corner slow $::env(BUILD)/5_4_extract_slow.spef
  read_spef -corner fast $::env(BUILD)/5_4_extract_fast.spef
  read_sdc $::env(SDC_FILE)
  report_stage_timing $title
}

proc worst_setup {} {
  set slack 1.0
  foreach corner {slow fast} {
    set slack [expr {min($slack, 1e9 * [sta::worst_slack_scene [sta::find_scene $corner] max])}]
  }
  return $slack
}

proc worst_hold {} {
  set slack 1.0
  foreach corner {slow fast} {
    set slack [expr {min($slack, 1e9 * [sta::worst_slack_scene [sta::find_scene $corner] min])}]
  }
  return $slack
}

# SRAM pins near their limits on the extraction
# In run r7 the route repair passed u_bits_mem's A_DOUT[4] on its own
# estimate, and the extraction of the final routes gave that pin 71 fF
# against the macro's 64 fF at the slow corner, on a 300 um wire to a
# buffer. Read-data outputs over 90% of that limit, and data inputs over
# the route repair's slew guard of 0.54 ns, get a buffer next to the pin.
proc macro_pins_near_limits {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match macro_*_net_* [$net getName]]
          || [string match *_CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      set pin [get_pins [$iterm getName]]
      if {[$iterm isOutputSignal]} {
        set load [[get_nets -of_objects $pin] capacitance [sta::find_scene slow] max]
        if {$load > 57.6e-15} {
          lappend pins $iterm
        }
      } elseif {[$iterm isInputSignal] && [get_property $pin slew_max] > 0.54} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

set ::macro_load_buffers 0
proc buffer_macro_pin {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set loads [list [get_pins [$iterm getName]]]
  if {[$iterm isOutputSignal]} {
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [get_pins [$other getName]]
      }
    }
  }
  set index $::macro_load_buffers
  insert_buffer -net [get_nets [$net getName]] -load_pins $loads -buffer_cell sg13g2_buf_4 \
    -location $location -buffer_name macro_load_buffer_$index -net_name macro_load_net_$index
  puts "route: [$iterm getName] buffered as macro_load_buffer_$index"
  incr ::macro_load_buffers
}

read_extraction "repaired"
set hold_margin 0.010
set rounds 0
while {[worst_hold] < $hold_margin || [worst_setup] < 0 || [llength [macro_pins_near_limits]] > 0} {
  if {$rounds == 3} {
    error "hold: [format %.3f [worst_hold]] ns, setup [format %.3f [worst_setup]] ns and\
      [llength [macro_pins_near_limits]] SRAM pins near their limits after $rounds rounds"
  }
  incr rounds

  set before [net_pins]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Setup and hold repair
  # Both aim 20 ps beyond what they must meet, for the routes of their own
  # buffers, which they see without wires.
  global_route -start_incremental
  foreach iterm [macro_pins_near_limits] {
    buffer_macro_pin $iterm
  }
  repair_timing -setup -setup_margin 0.02 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 0.02 -verbose

  # Legalization of the new cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Wires of the changed nets, of clk and pclk and of the double-width
  # clock nets, as in the route repair
  set rerouted 0
  foreach {name pins} [net_pins] {
    set net [$block findNet $name]
    if {![dict exists $before $name] || [dict get $before $name] ne $pins || $name in {clk pclk} \
        || [$net getNonDefaultRule] ne "NULL"} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_hold.rpt

  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  detailed_route -output_drc $::env(BUILD)/reports/route_hold_drc.rpt -verbose 1
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    detailed_route -output_drc $::env(BUILD)/reports/route_hold_drc.rpt -verbose 1
    incr antenna_rounds
  }
  check_antennas -report_file $::env(BUILD)/reports/antennas_hold.rpt
  puts "route: hold round $rounds, $rerouted nets routed again, [detailed_route_num_drvs] violations, $antenna_rounds antenna rounds"

  read_extraction "hold round $rounds"
}
puts "hold: [format %.3f [worst_hold]] ns at the worst corner after $rounds rounds"
puts "timing: setup [format %.3f [worst_setup]] ns at the worst corner after $rounds rounds"
puts "route: $::macro_load_buffers SRAM pins buffered in the hold rounds"

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_hold_buffers
write_db $::env(BUILD)/5_4_hold.odb
file delete $::env(BUILD)/5_4_extract.odb
