# Placement and routing of a B0 step's edits, leaving every other cell and wire as it is
source [file dirname [info script]]/wire_type.tcl

# Pins of every signal net, with their cells' masters and places
proc net_pins {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$iterm getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# Only new and resized cells move in legalization
proc legalize_edits {block masters} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]} {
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
}

# Global and detailed routing of the nets whose pins changed or moved. The
# global router's incremental pass must have started before the edits.
#
# Every clock net's wires are FIXED (set_clock_wires), so the router
# neither tears them up nor reroutes them around the edits. In run b2, with
# the double-width nets routed afresh, five leaf nets were rerouted and
# clk's earliest pin moved by 11 ps. The router may still tear up a data
# net beside a clock wire and find no legal way back: in run b4 one Metal2
# spacing marker between a trunk net and a scan-enable net stayed from
# iteration 30 to 64. So the first pass stops at 30 iterations, and a
# clock net still in a marker then is routed afresh in a second pass, as
# every double-width net was in run b2. Written back as ROUTED instead, the
# trunk net of b4 left two spacing markers of its own (run b5). Each such
# net is named in the log.
proc route_edits {block before reports} {
  set changed 0
  foreach {name pins} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      error "b0: the edits changed the clock net $name"
    }
    incr changed
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt

  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 30
  set released {}
  if {[detailed_route_num_drvs] > 0} {
    set text [read [set file [open $reports/route_drc.rpt]]]
    close $file
    foreach name [lsort -unique [regexp -all -inline {net:\S+} $text]] {
      set net [$block findNet [string range $name 4 end]]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend released [$net getName]
        puts "b0: clock net [$net getName] released to the router beside an edit"
      }
    }
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 64
  }

  # The iteration limit stays set between calls (run b6), so each call gives its own
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 64
    incr rounds
  }
  check_antennas -report_file $reports/antennas.rpt
  puts "b0: $changed changed nets routed, [llength $released] clock nets released,\
    [detailed_route_num_drvs] router violations, $rounds antenna rounds"
}

# Routing layers and the global router's capacities, as in A0's global route
proc start_edits {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -start_incremental
}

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
