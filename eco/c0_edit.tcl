# C0 edit on B0's final layout: the registers that the patched RTL leaves without a core
# reset get their RESET_B from a tie-high cell beside them, and reset buffers left
# without a load come out
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/reroute.tcl
set build $::env(BUILD)
load_b0 $build/0_b0.odb $build/0_b0.spef
set block [ord::get_db_block]
check_annotation
report_b0_timing "B0 under its own constraints"

set_clock_wires $block FIXED
set before [net_pins $block]
set places [instance_places $block]

# Registers named by the patched synthesis (scripts/c0_registers.py)
set file [open $build/registers.txt]
set names [split [string trim [read $file]] \n]
close $file
set registers {}
foreach name $names {
  # The database escapes brackets inside a name
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "c0: B0 has no register $name"
  }
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "c0: $name has no connected RESET_B"
  }
  lappend registers $inst
}
puts "c0: [llength $registers] registers lose the core reset"

# Fill comes out here and goes back in the finishing step
remove_fillers
start_edits

# The nearest row site to a point where a cell of the given size overlaps
# none of the boxes, within span (um) and a number of rows
proc nearest_site {block x y width height taken span rows} {
  set dbu [$block getDbUnitsPerMicron]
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
  return $best
}

# Every cell, blockage and Metal2 clock wire (grown by 0.5 um, as B0's
# edits keep clear of them) in 20 um buckets, so that each search reads only
# the boxes near its register
set boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend boxes [inst_box $inst]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cell_grid [box_grid $block $boxes 0]
set clock_grid [box_grid $block [clock_metal2_boxes $block] 0.5]

set dbu [$block getDbUnitsPerMicron]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set tie_width [$tie_master getWidth]
set tie_height [$tie_master getHeight]
set reset_nets {}
set placed {}
set index 0
foreach register $registers {
  set pin [$register findITerm RESET_B]
  dict set reset_nets [[$pin getNet] getName] 1

  lassign [$register getLocation] x y
  lassign [inst_box $register] x0 y0 x1 y1
  set site {}
  foreach {span rows} {20 5 60 15} {
    set window [list [expr {$x0 - ($span + 10) * $dbu}] [expr {$y0 - ($rows + 2) * $tie_height}] \
      [expr {$x1 + ($span + 10) * $dbu}] [expr {$y1 + ($rows + 2) * $tie_height}]]
    set taken [concat [zones_at $cell_grid $window] [zones_at $clock_grid $window] $placed]
    set site [nearest_site $block $x $y $tie_width $tie_height $taken $span $rows]
    if {$site ne ""} {
      break
    }
  }
  if {$site eq ""} {
    error "c0: no free site near [$register getName]"
  }
  lassign $site cost site_x site_y orient

  set tie [odb::dbInst_create $block $tie_master c0_reset_tie_$index]
  set net [odb::dbNet_create $block c0_reset_high_$index]
  $tie setOrient $orient
  $tie setLocation $site_x $site_y
  $tie setPlacementStatus PLACED
  lappend placed [inst_box $tie]

  $pin disconnect
  $pin connect $net
  [$tie findITerm L_HI] connect $net
  incr index
}
puts "c0: $index tie-high cells placed beside their registers"

# A reset buffer whose every load has gone is removed, and so is one that
# drove only such buffers
set removed {}
set queue [dict keys $reset_nets]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    continue
  }
  if {[llength $drivers] != 1 || ![regexp {^sg13g2_buf_} [[[lindex $drivers 0] getMaster] getName]]} {
    error "c0: the reset net [$net getName] has no load left and is not driven by one buffer"
  }
  set buffer [lindex $drivers 0]
  set input [[$buffer findITerm A] getNet]
  lappend removed "[$buffer getName] ([[$buffer getMaster] getName])"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  lappend queue [$input getName]
}
puts "c0: [llength $removed] reset buffers without a load removed[expr {[llength $removed] ? ": [join $removed {, }]" : ""}]"
global_connect
report_edits "C0 edit" $places [instance_places $block]

legalize_edits $block $places
route_edits $block $before $places $build/reports
lassign [report_edits "C0 edit step" $places [instance_places $block]] added resized moved removed_count
if {$resized || $moved} {
  error "c0: the edit resized $resized and moved $moved of B0's cells"
}
# Nets that the router left as they were get their own wires back
original_wires $block
write_db $build/1_edit.odb
