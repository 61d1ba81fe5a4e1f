# Holds the placed design to the floorplan and scan targets: outline, macro rows, keep-out, pin sides, layers, supplies and chains
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "check_floorplan: FAIL $message"
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Starting utilization and aspect, from the floorplan database as placement received it
set start [odb::dbDatabase_create]
odb::read_db $start $::env(BUILD)/2_floorplan.odb
set start_block [[$start getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
set area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$start_block getCoreArea]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]
set utilization [expr {$area / ($core_w * $core_h)}]
set aspect [expr {$core_w / $core_h}]
puts [format "check_floorplan: core %.2f x %.2f um, aspect %.3f, starting utilization %.2f%%" \
  $core_w $core_h $aspect [expr {100 * $utilization}]]

# The core fixed at RTL freeze, to a nanometre
if {![near $core_w $::env(CORE_WIDTH_UM) 0.001] || ![near $core_h $::env(CORE_HEIGHT_UM) 0.001]} {
  fail [format "core %.3f x %.3f um is not the fixed %s x %s um" $core_w $core_h $::env(CORE_WIDTH_UM) $::env(CORE_HEIGHT_UM)]
}

# Tolerances: half a point of utilization, and one percent of aspect
if {![near $utilization $::env(CORE_UTILIZATION_TARGET) 0.005]} {
  fail [format "starting utilization %.2f%% is not %.0f%%" [expr {100 * $utilization}] [expr {100 * $::env(CORE_UTILIZATION_TARGET)}]]
}
if {![near $aspect $::env(CORE_ASPECT) [expr {0.01 * $::env(CORE_ASPECT)}]]} {
  fail [format "aspect %.3f is not %.2f" $aspect $::env(CORE_ASPECT)]
}
odb::dbDatabase_destroy $start

# The placed design
read_db $::env(BUILD)/3_place.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

# Macros by role: name pattern, orientation, and the edge that the row stands on
set roles {
  {u_fft_bank[0-3]\M} R0 north
  {u_ovl_mem\M}       MX north_tier_west
  {u_hist_mem\M}      MX north_tier_east
  {u_wgt_mem\M}       R0 south_tier
  {u_bits_mem\M}      R0 south_tier
  {u_sym_mem[01]\M}   MX south
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bank_h 0
set sym_h 0
foreach inst $macros {
  if {[regexp {u_fft_bank0\M} [$inst getName]]} {
    set bank_h [microns [[$inst getMaster] getHeight]]
  }
  if {[regexp {u_sym_mem0\M} [$inst getName]]} {
    set sym_h [microns [[$inst getMaster] getHeight]]
  }
}
set north_tier_top [expr {$core_y1 - $bank_h - $::env(FFT_CHANNEL_UM)}]
set south_tier_y [expr {$core_y0 + $sym_h + $::env(EXCISION_CHANNEL_UM)}]
set track 0.48

set placed 0
set middle_bottom $core_y0
set tier_x0 $core_x1
set tier_x1 $core_x0
foreach inst $macros {
  set name [$inst getName]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set role ""
  foreach {pattern orient edge} $roles {
    if {[regexp $pattern $name]} {
      set role $edge
      break
    }
  }
  if {$role eq ""} {
    fail "macro $name has no place in the floorplan"
    continue
  }
  incr placed
  if {[$inst getOrient] ne $orient} {
    fail "macro $name is [$inst getOrient], planned $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {$x0 < $core_x0 - 1e-3 || $y0 < $core_y0 - 1e-3 || $x1 > $core_x1 + 1e-3 || $y1 > $core_y1 + 1e-3} {
    fail "macro $name lies outside the core"
  }
  set grid [$tech getManufacturingGrid]
  lassign [$inst getLocation] origin_x origin_y
  if {$origin_x % $grid || $origin_y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {![near [expr {round($x0 / 0.48) * 0.48}] $x0 1e-3] || ![near [expr {round($y0 / 0.42) * 0.42}] $y0 1e-3]} {
    fail "macro $name is off the track grid"
  }
  switch $role {
    north {
      if {![near $y1 $core_y1 $track]} { fail "macro $name is not on the north edge" }
    }
    north_tier_west {
      if {![near $x0 $core_x0 $track] || ![near $y1 $north_tier_top 1.0]} { fail "macro $name is not at the west end of the north second tier" }
    }
    north_tier_east {
      if {![near $x1 $core_x1 $track] || ![near $y1 $north_tier_top 1.0]} { fail "macro $name is not at the east end of the north second tier" }
    }
    south_tier {
      if {![near $y0 $south_tier_y 1.0]} { fail "macro $name is not in the south second tier" }
      set middle_bottom [expr {max($middle_bottom, $y1)}]
      set tier_x0 [expr {min($tier_x0, $x0)}]
      set tier_x1 [expr {max($tier_x1, $x1)}]
    }
    south {
      if {![near $y0 $core_y0 $track]} { fail "macro $name is not on the south edge" }
    }
  }
}
if {$placed != 10} {
  fail "$placed macros found in their roles, planned 10"
}
if {$tier_x1 > $tier_x0 && ![near [expr {($tier_x0 + $tier_x1) / 2}] [expr {($core_x0 + $core_x1) / 2}] [expr {0.1 * ($core_x1 - $core_x0)}]]} {
  fail "the south second tier is not near the centre"
}

# Macros overlap nothing
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [box_um [[lindex $macros $i] getBBox]] ax0 ay0 ax1 ay1
    lassign [box_um [[lindex $macros $j] getBBox]] bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Southwest corner keep-out, up to the bottom of the middle band
set keep_x1 [expr {$core_x0 + $::env(CORNER_KEEPOUT_UM)}]
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$x0 < $keep_x1 && $y0 < $middle_bottom} {
    fail "macro [$inst getName] enters the southwest corner keep-out"
  }
}

# Density of the strip in front of each macro's pins, beyond its halo
set halo $::env(MACRO_HALO_UM)
set depth $::env(MACRO_INPUT_DEPTH_UM)
set strips {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getOrient] eq "R0"} {
    set strip [list $x0 [expr {max($y0 - $depth, $core_y0)}] $x1 [expr {$y0 - $halo}]]
  } else {
    set strip [list $x0 [expr {$y1 + $halo}] $x1 [expr {min($y1 + $depth, $core_y1)}]]
  }
  if {[lindex $strip 3] > [lindex $strip 1]} {
    lappend strips [list [$inst getName] {*}$strip]
    set used([$inst getName]) 0.0
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
  foreach strip $strips {
    lassign $strip name sx0 sy0 sx1 sy1
    if {$cy1 <= $sy0 || $cy0 >= $sy1 || $cx1 <= $sx0 || $cx0 >= $sx1} {
      continue
    }
    set used($name) [expr {$used($name) + (min($cx1, $sx1) - max($cx0, $sx0)) * (min($cy1, $sy1) - max($cy0, $sy0))}]
  }
}
foreach strip $strips {
  lassign $strip name sx0 sy0 sx1 sy1
  set density [expr {$used($name) / (($sx1 - $sx0) * ($sy1 - $sy0))}]
  puts [format "check_floorplan: %-40s density %4.1f%% in front of its pins" $name [expr {100 * $density}]]
  if {$density > $::env(MACRO_INPUT_DENSITY_MAX)} {
    fail [format "the strip in front of $name is %.0f%% full" [expr {100 * $density}]]
  }
}

# Pin sides
proc macro_edge {pattern index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return [lindex [box_um [$inst getBBox]] $index]
    }
  }
  return 0
}
set ovl_bottom [macro_edge {u_ovl_mem\M} 1]
set channel_bottom [macro_edge {u_sym_mem0\M} 3]
set channel_top [macro_edge {u_wgt_mem\M} 1]
set south_x {}
set clk_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    fail "pin $name is on $layer, above Metal5"
  }
  set west [near $x $die_x0 1.0]
  set east [near $x $die_x1 1.0]
  set south [near $y $die_y0 1.0]
  if {[string match smp_* $name]} {
    if {!$west || $y >= $ovl_bottom} { fail "pin $name is not on the west edge below the overlap buffer" }
  } elseif {[string match bin_in_* $name]} {
    if {!$west || $y < $channel_bottom || $y > $channel_top} { fail "pin $name is not on the west edge at the excision channel" }
  } elseif {[string match bin_out_* $name]} {
    if {!$east || $y < $channel_bottom || $y > $channel_top} { fail "pin $name is not on the east edge at the excision channel" }
  } else {
    if {!$south || $x > $keep_x1} { fail "pin $name is not on the south edge by the southwest corner" }
    lappend south_x $x
    if {$name eq "clk"} {
      set clk_x $x
    }
  }
}
if {$clk_x eq "" || $clk_x > [tcl::mathfunc::min {*}$south_x]} {
  fail "clk is not the pin nearest the southwest corner"
}

# Signals on Metal1 to Metal5
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $metal5} {
  fail "signals may route above Metal5"
}

# Power grid: nothing on TopMetal2, and every macro supply pin under a via of its own net
# Grid vias onto Metal4, filed by net and by micron of x
set vias [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {[lindex $layers 0] eq "Metal4"} {
          lassign [box_um $shape] vx0 vy0 vx1 vy1
          for {set x [expr {int($vx0)}]} {$x <= int($vx1)} {incr x} {
            dict lappend vias "[$net getName] $x" [list $vx0 $vy0 $vx1 $vy1]
          }
        }
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      if {"TopMetal2" in $layers} {
        fail "the grid has a TopMetal2 shape on [$net getName]"
      }
    }
  }
}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {[$mterm getSigType] eq "GROUND" ? "VSS" : "VDD"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      fail "[$inst getName]/[$mterm getName] is not on $expected"
      continue
    }
    set open 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lassign [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]] px0 py0 px1 py1
      set found 0
      set key "$expected [expr {int(($px0 + $px1) / 2)}]"
      if {[dict exists $vias $key]} {
        foreach via [dict get $vias $key] {
          lassign $via vx0 vy0 vx1 vy1
          if {$vx0 < $px1 && $px0 < $vx1 && $vy0 < $py1 && $py0 < $vy1} {
            set found 1
            break
          }
        }
      }
      if {!$found} {
        incr open
      }
    }
    if {$open} {
      fail "$open shapes of [$inst getName]/[$mterm getName] reach no grid via"
    }
  }
}

# Scan chains
# Each chain is traced from its scan_in pin through buffers, flops and
# lockup latches to scan_out. Chains must hold every scan flop, balanced to
# one flop, with a lockup latch exactly where a chain passes from pclk to clk,
# and end on a flop with a reset that is not a synchronizer's first stage.
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc clock_root {net} {
  if {[llength [$net getBTerms]]} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          return [clock_root [$input getNet]]
        }
      }
    }
  }
  return ""
}

# The scan loads reached from a net through buffers: flop SCD pins, latch D pins and scan_out pins
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [[$inst getMaster] getName] eq "sg13g2_dllrq_1")} {
      lappend found $iterm
    } elseif {[is_buffer $inst]} {
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet]]
      }
    }
  }
  return $found
}

# A flop without a reset has RESET_B on a tie cell
proc tied_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Root of a data net through buffers, for the scan enables
proc data_root {net} {
  if {[llength [$net getBTerms]]} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
      return [data_root [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  return ""
}

set scan_flops {}
set non_scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^sg13g2_(df|ed|sdl)} $master]} {
    incr non_scan
  }
  if {[string match sg13g2_sdf* $master] || $master eq "sg13g2_slgcp_1"} {
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || [data_root $enable] ne "scan_en"} {
      fail "[$inst getName] has its scan enable off scan_en"
    }
  }
}
if {$non_scan} {
  fail "$non_scan flops have no scan input"
}
set lengths {}
set chain_count 0
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![string match {scan_in\[*} $port]} {
    continue
  }
  incr chain_count
  set net [[$block findBTerm $port] getNet]
  set length 0
  set domain ""
  set latches 0
  set last ""
  while {1} {
    if {$net eq "NULL"} {
      fail "chain from $port is open after $length flops"
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain from $port branches or stops after $length flops ([llength $loads] scan loads)"
      break
    }
    set load [lindex $loads 0]
    if {[string match "*dbBTerm*" $load]} {
      if {$last ne "" && [string match {*stage1$_*} $last]} {
        fail "chain from $port ends on the synchronizer stage $last"
      }
      if {$last ne "" && [tied_reset [$block findInst $last]]} {
        fail "chain from $port ends on $last, which has no reset"
      }
      puts "check_floorplan: chain $port to [$load getName], $length flops, $latches lockup latches"
      break
    }
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D"} {
      incr latches
      if {$domain ne "pclk"} {
        fail "lockup latch [$inst getName] follows a $domain flop"
      }
      set domain latch
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$domain eq "pclk" && $root ne "pclk"} {
      fail "chain from $port passes from pclk to $root at [$inst getName] without a lockup latch"
    }
    if {$domain eq "latch" && $root ne "clk"} {
      fail "lockup latch before [$inst getName] does not lead into clk"
    }
    if {$domain eq "clk" && $root ne "clk"} {
      fail "chain from $port passes from clk to $root at [$inst getName]"
    }
    set domain $root
    set name [$inst getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      fail "chain from $port meets $name twice or off a scan flop"
      break
    }
    dict set scan_flops $name 1
    set last $name
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $length
}
set unchained 0
dict for {name chained} $scan_flops {
  if {!$chained} {
    incr unchained
  }
}
if {$chain_count != 8} {
  fail "$chain_count scan chains, not 8"
}
if {$unchained} {
  fail "$unchained scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths $lengths differ by more than one flop"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: PASS"
