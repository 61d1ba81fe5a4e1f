# Repair after detailed routing, as an ECO on the routed database
#
# Timing is read on the routed wires' extracted parasitics, scaled for each
# corner as sign-off scales them (capacitance times 1.12 at the slow corner
# and 0.88 at the fast one). Hold is repaired at both corners and slew to
# the same margin as before. The nets whose pins changed are routed again,
# and so are the nets that carry the clock's double-width rule: in run a0
# the router's incremental pass, started from a database that held those
# nets' routes, cut 354 of them at a padding buffer's input while it
# reported no violation.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_report.tcl
load_stage 5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef -corner slow $::env(BUILD)/5_2_route_slow.spef
read_spef -corner fast $::env(BUILD)/5_2_route_fast.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

report_stage_timing "routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Pins and places before the edits
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [$iterm getName] {*}[[$iterm getInst] getLocation] [[[$iterm getInst] getMaster] getName]]
  }
  dict set before [$net getName] [lsort $pins]
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Edits
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.02 -verbose

# SRAM pins that still miss their limits after repair. In run a1 three
# u_wgt_mem inputs were driven by a buf_2 from 470 um away around the
# macro, and four read-data outputs carried 70 fF against 64. Each such
# pin gets a buffer of its own next to it.
proc macro_pin_buffer {iterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [$iterm getName]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[$iterm isInputSignal]} {
    set loads [list [get_pins $name]]
  } else {
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [get_pins [$load getName]]
      }
    }
  }
  set index $::macro_buffers
  insert_buffer -net [get_nets [$net getName]] -load_pins $loads -buffer_cell sg13g2_buf_4 \
    -location $location -buffer_name macro_pin_buffer_$index -net_name macro_pin_net_$index
  incr ::macro_buffers
}

# Data inputs of the macros, with the distance from their driver in um
proc macro_inputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inputs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [string match *_CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq "NULL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set driver_box [$driver getBBox]
      set distance [expr {(abs([$pin_box xMin] - [$driver_box xMin]) + abs([$pin_box yMin] - [$driver_box yMin])) / double($dbu)}]
      lappend inputs [list $iterm $distance]
    }
  }
  return $inputs
}

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set macro_pins {}
foreach line [split $violators "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]
      && ![dict exists $macro_pins $name]} {
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
      dict set macro_pins $name $iterm
    }
  }
}

# Inputs within 10% of the macros' smallest input limit (0.595 ns at the
# slow corner) are buffered too. In run a3 two inputs passed here on the
# routed wires and ended at 0.61 and 0.63 ns against 0.60, one after an
# antenna diode was added to its net and one on a net that this stage made.
set macro_slew_guard 0.54
foreach input [macro_inputs] {
  set iterm [lindex $input 0]
  set name [$iterm getName]
  if {![dict exists $macro_pins $name] && [dict exists $before [[$iterm getNet] getName]] \
      && [get_property [get_pins $name] slew_max] > $macro_slew_guard} {
    dict set macro_pins $name $iterm
  }
}
set macro_buffers 0
dict for {name iterm} $macro_pins {
  macro_pin_buffer $iterm
}
puts "route: $macro_buffers SRAM pins over their slew or load limit, or within 10% of it, buffered"

# The buffers that repair adds here have no parasitics in the SPEF, and
# the resizer sizes them on a wire load of zero. In run a0 such buf_1 cells
# drove nets of up to 1,100 um, at 2.2 ns of slew once routed. A second
# pass on placement estimates for every net sizes them for their wires.
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_design -slew_margin 25 -cap_margin 10

# Macro inputs on nets that this stage made have only estimated wires, which
# run short where the route goes round a macro. Such an input gets its own
# buffer when its driver is over 100 um away or its estimated slew is over
# 0.45 ns, the margin of repair_design above.
set new_net_buffers $macro_buffers
foreach input [macro_inputs] {
  lassign $input iterm distance
  if {![dict exists $before [[$iterm getNet] getName]] && ![string match macro_pin_net_* [[$iterm getNet] getName]]
      && ($distance > 100 || [get_property [get_pins [$iterm getName]] slew_max] > 0.45)} {
    macro_pin_buffer $iterm
  }
}
puts "route: [expr {$macro_buffers - $new_net_buffers}] SRAM inputs on new nets buffered"

# Only new and resized cells move in legalization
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

# Wires of every net whose pins changed or moved, and of the clock pins'
# nets. In a first trial the router's incremental pass left the existing
# routes of clk and pclk without their segment onto the pin, and the
# extraction then found no pin on either net, so both are routed afresh.
set fresh {clk pclk}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [$iterm getName] {*}[[$iterm getInst] getLocation] [[[$iterm getInst] getMaster] getName]]
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [lsort $pins] || $name in $fresh \
      || [$net getNonDefaultRule] ne "NULL"} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "route: $rerouted nets changed by the repair"
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_eco.rpt

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $::env(BUILD)/reports/route_eco_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  detailed_route -output_drc $::env(BUILD)/reports/route_eco_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $::env(BUILD)/reports/antennas_eco.rpt
puts "route: [detailed_route_num_drvs] violations after the repair's routing, $rounds antenna rounds"

# Timing of the result needs a new extraction, which the finishing stage makes
report_hold_buffers
write_db $::env(BUILD)/5_3_repair.odb
