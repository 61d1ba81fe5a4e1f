# Final layout against the floorplan's outline and utilization, and the share of hold buffers
#
# Inputs come from the environment, because openroad passes no arguments:
#   CHECK_ODB            the final database
#   CHECK_FLOORPLAN_ODB  the floorplan database that placement started from

set utilization_target 0.54
set utilization_tolerance 0.005
set aspect_target 1.3
set aspect_tolerance 0.01
set hold_share_limit 0.08

set failures 0
proc fail {message} {
  incr ::failures
  puts "check_layout: FAIL $message"
}

proc stop {} {
  puts "check_layout: FAIL, $::failures failures"
  exit 1
}

foreach name {CHECK_ODB CHECK_FLOORPLAN_ODB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name: no database [expr {[info exists ::env($name)] ? $::env($name) : {given}}]"
  }
}
if {$failures} {
  stop
}

# Floorplan database
set start [odb::dbDatabase_create]
if {[catch {odb::read_db $start $::env(CHECK_FLOORPLAN_ODB)} message] || [$start getChip] eq "NULL"} {
  fail "floorplan database $::env(CHECK_FLOORPLAN_ODB) not read: $message"
  stop
}
set start_block [[$start getChip] getBlock]
set start_dbu [$start_block getDbUnitsPerMicron]
set start_core [$start_block getCoreArea]
set start_die [$start_block getDieArea]
set cell_area 0.0
set macro_area 0.0
set other {}
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $start_dbu / $start_dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
  } else {
    dict incr other [$master getType]
  }
}
if {[dict size $other]} {
  fail "the floorplan database holds instances that are neither cells nor macros: $other"
}

# Final database
if {[catch {read_db $::env(CHECK_ODB)} message] || [ord::get_db_block] eq "NULL"} {
  fail "final database $::env(CHECK_ODB) not read: $message"
  stop
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Outline as at the floorplan
foreach {name final floorplan} [list core $core $start_core die $die $start_die] {
  set final_box [list [$final xMin] [$final yMin] [$final xMax] [$final yMax]]
  set floorplan_box [list [$floorplan xMin] [$floorplan yMin] [$floorplan xMax] [$floorplan yMax]]
  set um [lmap value $final_box { format %.3f [expr {$value / double($dbu)}] }]
  if {$dbu != $start_dbu || $final_box ne $floorplan_box} {
    fail "the final $name ($um um) is not the floorplan's ([lmap value $floorplan_box { format %.3f [expr {$value / double($start_dbu)}] }] um)"
  } else {
    puts "check_layout: ok   $name as at the floorplan, $um um"
  }
}

# Starting utilization in the floorplan's core, and the aspect of the final one
set start_width [expr {[$start_core dx] / double($start_dbu)}]
set start_height [expr {[$start_core dy] / double($start_dbu)}]
set utilization [expr {($cell_area + $macro_area) / ($start_width * $start_height)}]
set line [format "starting utilization %.2f%% (%.0f um2 of cells and %.0f um2 of macros in %.2f x %.2f um)" \
  [expr {100 * $utilization}] $cell_area $macro_area $start_width $start_height]
if {$cell_area <= 0 || abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail "$line is not [expr {100 * $utilization_target}]% within [expr {100 * $utilization_tolerance}] points"
} else {
  puts "check_layout: ok   $line"
}
set aspect [expr {double([$core dx]) / [$core dy]}]
set line [format "aspect %.4f, width over height of the final core" $aspect]
if {abs($aspect - $aspect_target) > $aspect_tolerance * $aspect_target} {
  fail "$line, is not $aspect_target within [expr {100 * $aspect_tolerance}]%"
} else {
  puts "check_layout: ok   $line"
}
odb::dbDatabase_destroy $start

# Hold buffers, which repair names hold*, against the area of the
# functional cells (fill, ties and antenna diodes left out)
set count 0
set hold_area 0.0
set area_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area_total [expr {$area_total + $area}]
  if {[string match "hold*" [lindex [split [$inst getName] /] end]]} {
    incr count
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$area_total <= 0} {
  fail "the final database holds no standard cells"
  stop
}
set share [expr {$hold_area / $area_total}]
set line [format "%d hold buffers, %.0f of %.0f um2 of cell area (%.2f%%)" $count $hold_area $area_total [expr {100 * $share}]]
if {$share >= $hold_share_limit} {
  fail "$line, not under [expr {100 * $hold_share_limit}]%"
} else {
  puts "check_layout: ok   $line"
}

if {$failures} {
  stop
}
puts "check_layout: PASS"
