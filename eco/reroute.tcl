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

# Wires of the nets whose pins changed or moved since the record are torn
# up, and the global router's incremental pass, which must have started
# before the edits, routes them again
proc tear_up_changed {block before reports} {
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
  return $changed
}

# The router's markers, each as its layer, box in microns and nets
proc router_markers {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set markers {}
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets [lmap source [regexp -all -inline {net:\S+} $sources] { string range $source 4 end }]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
                 x0 y0 x1 y1 layer]} {
      lappend markers [list $layer $x0 $y0 $x1 $y1 $nets]
      set nets {}
    }
  }
  if {[llength $markers] != [regexp -all -line {^violation type:} $text]} {
    error "b0: $report has [regexp -all -line {^violation type:} $text] markers, [llength $markers] of them read"
  }
  return $markers
}

# Boxes in database units around the markers that touch a clock net
proc clock_marker_zones {block report reach} {
  set dbu [$block getDbUnitsPerMicron]
  set zones {}
  foreach marker [router_markers $report] {
    lassign $marker layer x0 y0 x1 y1 nets
    set clock 0
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} {
      lappend zones [lmap value [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {
        expr {round($value * $dbu)}
      }]
    }
  }
  return $zones
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The nearest row site, within 20 um and five rows, where the cell
# overlaps no other cell, blockage or zone
proc free_site {block inst zones} {
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [$inst getLocation] x y
  set window [list [expr {$x - 25 * $dbu}] [expr {$y - 6 * $height}] [expr {$x + $width + 25 * $dbu}] \
    [expr {$y + 7 * $height}]]
  set taken $zones
  foreach other [$block getInsts] {
    if {$other ne $inst && [boxes_overlap [set box [inst_box $other]] $window]} {
      lappend taken $box
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {abs($row_y - $y) > 5 * $height} {
      continue
    }
    set site [[$row getSite] getWidth]
    set start [expr {$x - ($x - [$box xMin]) % $site}]
    for {set step 0} {$step <= 20 * $dbu / $site} {incr step} {
      foreach site_x [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
        set cost [expr {abs($site_x - $x) + abs($row_y - $y)}]
        if {$site_x < [$box xMin] || $site_x + $width > [$box xMax] || ($best ne "" && $cost >= [lindex $best 0])} {
          continue
        }
        set spot [list $site_x $row_y [expr {$site_x + $width}] [expr {$row_y + $height}]]
        set free 1
        foreach other $taken {
          if {[boxes_overlap $spot $other]} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $cost $site_x $row_y [$row getOrient]]
        }
      }
    }
  }
  if {$best eq ""} {
    error "b0: no free site near [$inst getName]"
  }
  return [lrange $best 1 end]
}

# Cells that the ECO added or resized within reach of a marker on a clock
# net move to the nearest free sites out of that reach, and their nets are
# routed again. Returns the number of cells moved.
proc move_edits_off_clock_markers {block places reports reach} {
  set zones [clock_marker_zones $block $reports/route_drc.rpt $reach]
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach zone $zones {
      if {[boxes_overlap [inst_box $inst] $zone]} {
        lappend moving $inst
        break
      }
    }
  }
  if {![llength $moving]} {
    return 0
  }

  set before [net_pins $block]
  global_route -start_incremental
  foreach inst $moving {
    lassign [free_site $block $inst $zones] x y orient
    puts "b0: [$inst getName] moved from [$inst getLocation] to $x $y, out of a marker on a clock net"
    $inst setOrient $orient
    $inst setLocation $x $y
  }
  legalize_edits $block $places
  tear_up_changed $block $before $reports
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 64
  return [llength $moving]
}

# Global and detailed routing of the nets whose pins changed or moved. The
# global router's incremental pass must have started before the edits.
#
# The clock's leaf nets keep their wires FIXED (set_clock_wires), so the
# router neither tears them up nor reroutes them around the edits. In run
# b2, with nothing holding them, it rerouted five of them. The nets under
# the clock's double-width rule are routed afresh with the edits, as in
# A0's repair stage, because the router models A0's wires of those nets
# wrongly. Read back as ROUTED, they gave spacing markers of their own (run
# b5), and held as FIXED, they left shorts and spacing markers with data
# nets routed beside them that no number of iterations cleared (runs b4,
# b6 and b7, at the trunk and at a leaf driver's net). Each such net is
# named in the log. The first pass stops at 30 iterations, and the new
# and resized cells near a marker that is still on a clock net then move
# away, first out of 4 um of it and then out of 8 um. A clock net still
# in a marker after that is routed afresh as a last resort.
proc route_edits {block before places reports} {
  set double 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "b0: clock net [$net getName] released to the router, double-width rule"
      incr double
    }
  }
  set changed [tear_up_changed $block $before $reports]
  report_lost_clock_wires $block "the global route"
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 30
  report_lost_clock_wires $block "the first detailed route"

  set moved 0
  foreach reach {4 8} {
    if {[detailed_route_num_drvs] == 0} {
      break
    }
    incr moved [move_edits_off_clock_markers $block $places $reports $reach]
  }

  set released {}
  if {[detailed_route_num_drvs] > 0} {
    foreach marker [router_markers $reports/route_drc.rpt] {
      foreach name [lindex $marker 5] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && $name ni $released} {
          odb::dbWire_destroy [$net getWire]
          lappend released $name
          puts "b0: clock net $name released to the router beside an edit"
        }
      }
    }
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 64
  }

  # The iteration limit stays set between calls (run b6), so each call gives its own
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    report_lost_clock_wires $block "antenna repair"
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 64
    report_lost_clock_wires $block "the antenna round's detailed route"
    incr rounds
  }

  # In run b8 two leaf clock nets came out of this routing with no wire
  # and no router marker, so the recorded wires go back in and the router
  # clears what they then meet
  if {[restore_clock_wires $block]} {
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 64
    if {[report_lost_clock_wires $block "their restoring"]} {
      error "b0: leaf clock nets lost their wires again"
    }
  }
  check_antennas -report_file $reports/antennas.rpt
  puts "b0: $changed changed nets and $double double-width clock nets routed, $moved edit cells moved off\
    clock markers, [llength $released] other clock nets released, [detailed_route_num_drvs] router violations,\
    $rounds antenna rounds"
}

# Routing layers and the global router's capacities, as in A0's global route
proc start_edits {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -start_incremental
}
