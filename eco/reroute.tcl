# Placement and routing of a B0 step's edits, leaving every other cell and wire as it is
source [file dirname [info script]]/wire_type.tcl
source [file dirname [info script]]/wire_form.tcl

# The detailed router, on every wire written in the form that it reads
# correctly (eco/wire_form.tcl). It writes every routed net back in its
# own form; nets held FIXED keep the form until original_wires.
proc route_details {block args} {
  readable_wires $block
  detailed_route {*}$args
}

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

# The nearest row site, within span (um) and a number of rows, where the
# cell overlaps no other cell, blockage or zone
proc free_site {block inst zones {span 20} {rows 5}} {
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [$inst getLocation] x y
  set window [list [expr {$x - ($span + 5) * $dbu}] [expr {$y - ($rows + 1) * $height}] \
    [expr {$x + $width + ($span + 5) * $dbu}] [expr {$y + ($rows + 2) * $height}]]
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
    if {abs($row_y - $y) > $rows * $height} {
      continue
    }
    set site [[$row getSite] getWidth]
    set start [expr {$x - ($x - [$box xMin]) % $site}]
    for {set step 0} {$step <= $span * $dbu / $site} {incr step} {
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
  route_details $block -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 64
  return [llength $moving]
}

# Boxes in database units along every path of a net's wire; a branch
# starts at the point that its junction names
proc wire_boxes {net} {
  set boxes {}
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH} {
      set last {}
    } elseif {$op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT
              || $op == $::odb::dbWireDecoder_VWIRE} {
      set last {}
      if {[dict exists $points [$decoder getJunctionValue]]} {
        set last [dict get $points [$decoder getJunctionValue]]
      }
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      if {$op == $::odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } else {
        set point [lrange [$decoder getPoint_ext] 0 1]
      }
      dict set points [$decoder getJunctionId] $point
      if {$last eq ""} {
        set last $point
      }
      lassign $last x0 y0
      lassign $point x1 y1
      lappend boxes [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      set last $point
    }
  }
  return $boxes
}

# Boxes in database units, each grown by reach (um), in a grid of 20 um
# buckets so that long wires are tested against nearby boxes only
proc box_grid {block boxes reach} {
  set dbu [$block getDbUnitsPerMicron]
  set grow [expr {round($reach * $dbu)}]
  set step [expr {20 * $dbu}]
  set grid [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set box [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    lassign $box x0 y0 x1 y1
    for {set gx [expr {$x0 / $step}]} {$gx <= $x1 / $step} {incr gx} {
      for {set gy [expr {$y0 / $step}]} {$gy <= $y1 / $step} {incr gy} {
        dict lappend grid $gx,$gy $box
      }
    }
  }
  return [list $step $grid]
}

proc wire_meets_grid {net grid} {
  lassign $grid step buckets
  foreach box [wire_boxes $net] {
    lassign $box x0 y0 x1 y1
    for {set gx [expr {$x0 / $step}]} {$gx <= $x1 / $step} {incr gx} {
      for {set gy [expr {$y0 / $step}]} {$gy <= $y1 / $step} {incr gy} {
        if {![dict exists $buckets $gx,$gy]} {
          continue
        }
        foreach zone [dict get $buckets $gx,$gy] {
          if {[boxes_touch $box $zone]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Boxes that meet on an edge or a line (a straight segment has no area)
proc boxes_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Routed nets under the double-width rule whose wire passes within reach
# of one of the boxes
proc double_width_nets_near {block boxes reach} {
  set grid [box_grid $block $boxes $reach]
  set found {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" && [wire_meets_grid $net $grid]} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Every cell with a pin on a net whose pins changed or moved since the record
proc cells_of_changed_nets {block before} {
  set cells {}
  foreach {name pins} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    foreach iterm [[$block findNet $name] getITerms] {
      dict set cells [[$iterm getInst] getName] [inst_box [$iterm getInst]]
    }
  }
  return [dict values $cells]
}

proc marker_boxes {block report} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach marker [router_markers $report] {
    lassign $marker layer x0 y0 x1 y1 nets
    lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  }
  return $boxes
}

proc release_double_width {block names} {
  foreach name $names {
    release_clock_wire [$block findNet $name]
    puts "b0: clock net $name released to the router, double-width rule"
  }
  return [llength $names]
}

# Metal2 shapes, wires and via pads, of every routed clock net
proc clock_metal2_boxes {block} {
  set boxes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        if {"Metal2" in $layers} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  return $boxes
}

# Zones of a box grid that overlap a box
proc zones_at {grid box} {
  lassign $grid step buckets
  lassign $box x0 y0 x1 y1
  set found {}
  for {set gx [expr {$x0 / $step}]} {$gx <= $x1 / $step} {incr gx} {
    for {set gy [expr {$y0 / $step}]} {$gy <= $y1 / $step} {incr gy} {
      if {[dict exists $buckets $gx,$gy]} {
        foreach zone [dict get $buckets $gx,$gy] {
          if {[boxes_overlap $box $zone] && $zone ni $found} {
            lappend found $zone
          }
        }
      }
    }
  }
  return $found
}

# New and resized cells
proc edit_cells {block places} {
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [lindex [dict get $places $name] 0] ne [[$inst getMaster] getName]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Edit cells that overlap A0's Metal2 clock wiring, grown by reach (um),
# move to the nearest free site out of it before their nets are routed. A
# pin under such a wire has no access that the router can reach once the
# clock wire is held (runs b7 and b10).
proc move_edits_off_clock_wires {block places reach} {
  set grid [box_grid $block [clock_metal2_boxes $block] $reach]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set stuck {}
  foreach inst [edit_cells $block $places] {
    if {![llength [zones_at $grid [inst_box $inst]]]} {
      continue
    }
    # A wider search where the clock wiring is dense
    lassign [inst_box $inst] x0 y0 x1 y1
    set found 0
    foreach {span rows} {20 5 60 15} {
      set window [list [expr {$x0 - ($span + 10) * $dbu}] [expr {$y0 - ($span + 10) * $dbu}] \
        [expr {$x1 + ($span + 10) * $dbu}] [expr {$y1 + ($span + 10) * $dbu}]]
      if {![catch {free_site $block $inst [zones_at $grid $window] $span $rows} site]} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend stuck [$inst getName]
      continue
    }
    lassign $site x y orient
    puts "b0: [$inst getName] moved from [$inst getLocation] to $x $y, off a clock wire"
    # The antenna repair places its diodes FIRM, which cannot move
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    incr moved
  }
  legalize_edits $block $places
  foreach inst [edit_cells $block $places] {
    if {[llength [zones_at $grid [inst_box $inst]]] && [$inst getName] ni $stuck} {
      lappend stuck [$inst getName]
    }
  }
  puts "b0: $moved edit cells moved off A0's clock wires, [llength $stuck] left on them[expr {[llength $stuck] ? " (first [lindex $stuck 0])" : ""}]"
  return $moved
}

# Box around a net's cells and ports, where its wire nearly always lies
proc pin_extent {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [inst_box [$iterm getInst]] x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Unchanged data nets whose cells lie within reach (um) of a cell on a
# changed net are held FIXED while the edits are routed, so that the router
# routes around them instead of tearing them up (run b4)
proc hold_data_wires {block before reach} {
  set grid [box_grid $block [cells_of_changed_nets $block $before] $reach]
  set pins [net_pins $block]
  set held {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $pins $name]} {
      continue
    }
    if {[llength [zones_at $grid [pin_extent $net]]]} {
      set_wire_type $net FIXED
      lappend held $name
    }
  }
  puts "b0: wires of [llength $held] unchanged data nets near the edits held as FIXED"
  return $held
}

proc release_data_wires {block held} {
  set lost 0
  foreach name $held {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      incr lost
      continue
    }
    set_wire_type $net ROUTED
  }
  puts "b0: wires of [llength $held] held data nets written back as ROUTED, $lost of them without a wire"
}

# Data nets in the router's markers lose their wires
proc tear_up_marker_nets {block report} {
  set torn 0
  foreach marker [router_markers $report] {
    foreach name [lindex $marker 5] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr torn
      }
    }
  }
  return $torn
}

proc release_double_width_all {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  return [release_double_width $block $names]
}

# Antenna repair with every placed cell locked. The repair legalizes the
# whole block after placing its diodes, which could move any cell beside
# them; locked, only the diodes are placed. It still drops the wires of
# clock nets that it does not repair (11 in runs r9 and r10, with no cell
# moved in r10), which antenna_rounds writes back.
#
# The repair puts a diode beside the pin that it protects, which may lie
# under a clock wire. The router reaches such a pin only through that wire
# while the clock wires are held, so a new diode there moves off it, as
# the edit cells do, and its net is routed again.
proc repair_antennas_locked {block reports} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [instance_places $block]
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  dict for {name place} [instance_places $block] {
    if {[dict exists $before $name] && [dict get $before $name] ne $place} {
      lappend moved $name
    }
  }
  puts "b0: antenna repair moved [llength $moved] cells[expr {[llength $moved] ? " (first [lindex $moved 0])" : ""}]"
  if {[llength $moved]} {
    error "b0: the antenna repair moved locked cells"
  }

  set pins [net_pins $block]
  global_route -start_incremental
  move_edits_off_clock_wires $block $before 0.5
  tear_up_changed $block $pins $reports
}

# Antenna rounds. With restore_first any recorded clock wires that are
# lost go back in before the round's detailed route, so that no data wire
# takes their place; otherwise they go back in after the last round and
# the router clears what they then meet.
proc antenna_rounds {block reports restore_first} {
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas_locked $block $reports
    report_lost_clock_wires $block "antenna repair"
    if {$restore_first} {
      restore_clock_wires $block
    }
    route_details $block -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 64
    report_lost_clock_wires $block "the antenna round's detailed route"
    incr rounds
  }
  if {[restore_clock_wires $block]} {
    route_details $block -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 64
    if {[report_lost_clock_wires $block "their restoring"]} {
      error "b0: clock nets lost their wires again"
    }
  }
  check_antennas -report_file $reports/antennas.rpt
  return $rounds
}

# Global and detailed routing of the nets whose pins changed or moved. The
# global router's incremental pass must have started before the edits.
#
# Every clock net's wires are written as FIXED (set_clock_wires), so the
# router neither tears them up nor reroutes them around the edits. In run
# b2, with nothing holding them, it rerouted five leaf nets. What happens
# to the nets under the double-width rule is set by B0_CLOCK_NETS:
#
#   none     none; the edit cells keep off A0's clock wiring (runs b13
#            and b15, the default)
#   all      every double-width net is routed afresh with the edits (runs
#            b8 and b9)
#   near     those that pass within 2 um of a cell on a changed net (runs
#            b11 and b12)
#   markers  those within 2 um, then 10 um, of a marker left by the first
#            pass (run b10)
#
# The router read A0's wires back wrongly where they were written as the
# extraction orders them (eco/wire_form.tcl), and took the double-width
# wires at the default width: as ROUTED they gave spacing markers of their
# own (run b5), and held as FIXED they left shorts with data nets routed
# beside them (runs b4, b6, b7 and b10). Every detailed route now reads
# the wires in the form that it reads correctly (route_details). Those
# shorts came from edit cells with a pin under a double-width wire, which
# mode none moves away first. Routing every double-width net afresh also
# cleared them, but moved clk's earliest pin by 12 ps in b9. Each released
# clock net is named in the log.
proc route_edits {block before places reports} {
  set mode none
  if {[info exists ::env(B0_CLOCK_NETS)] && $::env(B0_CLOCK_NETS) ne ""} {
    set mode $::env(B0_CLOCK_NETS)
  }
  if {$mode ni {all near markers none}} {
    error "b0: B0_CLOCK_NETS is $mode, not all, near, markers or none"
  }
  puts "b0: double-width clock nets: $mode"
  route_edits_$mode $block $before $places $reports
}

# The first pass stops at 30 iterations, and the new and resized cells
# near a marker that is still on a clock net then move away, first out of
# 4 um of it and then out of 8 um. A clock net still in a marker after that
# is routed afresh as a last resort.
proc route_edits_all {block before places reports} {
  set double [release_double_width_all $block]
  set changed [tear_up_changed $block $before $reports]
  report_lost_clock_wires $block "the global route"
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  route_details $block -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 30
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
          release_clock_wire $net
          lappend released $name
          puts "b0: clock net $name released to the router beside an edit"
        }
      }
    }
    route_details $block -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 64
  }

  # The iteration limit stays set between calls (run b6), so each call gives its own
  set rounds [antenna_rounds $block $reports 0]
  puts "b0: $changed changed nets and $double double-width clock nets routed, $moved edit cells moved off\
    clock markers, [llength $released] other clock nets released, [detailed_route_num_drvs] router violations,\
    $rounds antenna rounds"
}

# Should markers remain, the data nets in them and the double-width nets
# within 10 um are routed again, and as a last resort every double-width net
proc route_edits_near {block before places reports} {
  set near [double_width_nets_near $block [cells_of_changed_nets $block $before] 2]
  puts "b0: [llength $near] double-width clock nets pass within 2 um of a cell on a changed net"
  set double [release_double_width $block $near]
  set changed [tear_up_changed $block $before $reports]
  report_lost_clock_wires $block "the global route"
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  route_details $block -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 30
  report_lost_clock_wires $block "the first detailed route"

  if {[detailed_route_num_drvs] > 0} {
    set names [double_width_nets_near $block [marker_boxes $block $reports/route_drc.rpt] 10]
    set torn [tear_up_marker_nets $block $reports/route_drc.rpt]
    puts "b0: [detailed_route_num_drvs] router violations, $torn data nets in them torn up,\
      [llength $names] double-width clock nets within 10 um"
    incr double [release_double_width $block $names]
    route_details $block -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 64
    report_lost_clock_wires $block "the detailed route near the markers"
  }
  if {[detailed_route_num_drvs] > 0} {
    incr double [release_double_width_all $block]
    route_details $block -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 64
    report_lost_clock_wires $block "the detailed route of every double-width net"
  }

  set rounds [antenna_rounds $block $reports 0]
  puts "b0: $changed changed nets and $double double-width clock nets routed, [detailed_route_num_drvs] router\
    violations, $rounds antenna rounds"
}

# Every clock wire is held through the first pass, and the double-width
# nets near its markers are then released, first within 2 um and then
# within 10 um
proc route_edits_markers {block before places reports} {
  set changed [tear_up_changed $block $before $reports]
  report_lost_clock_wires $block "the global route"
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  route_details $block -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 30
  report_lost_clock_wires $block "the first detailed route"

  set double 0
  foreach reach {2 10} {
    if {[detailed_route_num_drvs] == 0} {
      break
    }
    set names [double_width_nets_near $block [marker_boxes $block $reports/route_drc.rpt] $reach]
    puts "b0: [detailed_route_num_drvs] router violations, [llength $names] double-width clock nets within $reach um"
    incr double [release_double_width $block $names]
    route_details $block -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 64
    report_lost_clock_wires $block "the detailed route of the released nets"
  }

  set rounds [antenna_rounds $block $reports 0]
  puts "b0: $changed changed nets and $double double-width clock nets routed, [detailed_route_num_drvs] router\
    violations, $rounds antenna rounds"
}

# No clock net is released. Edit cells move off A0's Metal2 clock wiring
# before routing, and with B0_HOLD_DATA_NETS=1 the unchanged data nets
# near the edits are held as well. Markers left by the first pass move the
# edit cells near them, as in mode all, and then tear up the data nets in
# them. Markers left after that stay, and the step reports them.
proc route_edits_none {block before places reports} {
  set moved [move_edits_off_clock_wires $block $places 0.5]
  set held {}
  if {[info exists ::env(B0_HOLD_DATA_NETS)] && $::env(B0_HOLD_DATA_NETS) eq "1"} {
    set held [hold_data_wires $block $before 10]
  }
  set changed [tear_up_changed $block $before $reports]
  report_lost_clock_wires $block "the global route"
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  route_details $block -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 30
  report_lost_clock_wires $block "the first detailed route"

  set shifted 0
  foreach reach {4 8} {
    if {[detailed_route_num_drvs] == 0} {
      break
    }
    incr shifted [move_edits_off_clock_markers $block $places $reports $reach]
  }
  if {[detailed_route_num_drvs] > 0} {
    set torn [tear_up_marker_nets $block $reports/route_drc.rpt]
    puts "b0: [detailed_route_num_drvs] router violations, $torn data nets in them torn up"
    route_details $block -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 64
    report_lost_clock_wires $block "the detailed route of the torn nets"
  }

  set rounds [antenna_rounds $block $reports 1]
  release_data_wires $block $held
  puts "b0: $changed changed nets routed, every clock net held, $moved edit cells moved off clock wires and\
    $shifted off markers, [detailed_route_num_drvs] router violations, $rounds antenna rounds"
}

# Routing layers and the global router's capacities, as in A0's global route
proc start_edits {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -start_incremental
}
