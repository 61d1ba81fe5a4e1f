# Scan chains: eight chains balanced to one flop, stitched by location
#
# The APB domain goes first and the core domain after it, each in a
# serpentine over bands of rows, and the whole order is cut into eight equal
# pieces. Only the chain that holds the step from pclk to clk gets a lockup
# latch. A chain must end on a flop with a reset and not on the first stage
# of a synchronizer, so the last flop that qualifies moves to the end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set band_um 20.0

# Root clock of a clock net, through clock gates and buffers
proc scan_clock_root {net} {
  global scan_clock_memo
  set name [$net getName]
  if {[info exists scan_clock_memo($name)]} {
    return $scan_clock_memo($name)
  }
  set root ""
  if {[llength [$net getBTerms]]} {
    set root [[lindex [$net getBTerms] 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set root [scan_clock_root [$input getNet]]
          break
        }
      }
    }
  }
  set scan_clock_memo($name) $root
  return $root
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by domain
set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $root]} {
      error "scan: [$inst getName] is clocked from '$root', not clk or pclk"
    }
    dict lappend flops $root $inst
  } elseif {[regexp {^sg13g2_(df|dl|sdl|ed)} $master]} {
    error "scan: [$inst getName] ($master) has no scan input"
  }
}

# Flops without a reset have RESET_B on a tie cell
proc scan_has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return [expr {$net ne "NULL"}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Serpentine order of one domain's flops
proc scan_serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [scan_center $inst] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}
set band [expr {round($band_um * $dbu)}]
set order [concat [scan_serpentine [dict get $flops pclk] $band] [scan_serpentine [dict get $flops clk] $band]]
set total [llength $order]

# Chain bounds
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]

  # A chain ends on a flop with a reset, so that scan_out is known after
  # reset in func mode, and never on a synchronizer's first stage
  set last [expr {$length - 1}]
  while {[string match {*stage1$_*} [[lindex $members $last] getName]] || ![scan_has_reset [lindex $members $last]]} {
    incr last -1
  }
  if {$last != $length - 1} {
    set end [lindex $members $last]
    set members [lreplace $members $last $last]
    lappend members $end
  }
  lappend chains $members
}

# Scan enable on every scan flop, from the port's input buffer
set enable_port [[$block findBTerm scan_en] getNet]
set enable_buffers [$enable_port getITerms]
if {[llength $enable_buffers] != 1} {
  error "scan: scan_en drives [llength $enable_buffers] pins, not its one input buffer"
}
set enable_buffer [[lindex $enable_buffers 0] getInst]
set enable [[$enable_buffer findITerm X] getNet]
set port_buffer [$enable_buffer getMaster]

# Cells for the ports and the lockup latches
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]

proc scan_new_inst {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_pin_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitching
set core [$block getCoreArea]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  # Scan in, through an input buffer at the pin
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $port_net
  }
  set pin_box [$port getBBox]
  set buffer [scan_new_inst $port_buffer scan_in_buffer_$chain [$pin_box xMin] [$core yMin]]
  [$buffer findITerm A] connect $port_net
  set previous [scan_pin_net $buffer X scan_in_net_$chain]
  set previous_root ""

  foreach flop $members {
    set root [scan_clock_root [[$flop findITerm CLK] getNet]]
    if {$previous_root eq "pclk" && $root eq "clk"} {
      # Lockup latch from the APB domain into the core domain
      lassign [scan_center $flop] x y
      set latch [scan_new_inst $lockup_master scan_lockup_$chain $x $y]
      set tie [scan_new_inst $tie_master scan_lockup_tie_$chain $x $y]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [$block findNet pclk]
      [$latch findITerm RESET_B] connect [scan_pin_net $tie L_HI scan_lockup_high_$chain]
      set previous [scan_pin_net $latch Q scan_lockup_net_$chain]
      incr lockups
    } elseif {$previous_root ne "" && $root ne $previous_root} {
      error "scan: chain $chain passes from $previous_root to $root"
    }
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $enable
    set previous [scan_pin_net $flop Q scan_q_[$flop getId]]
    set previous_root $root
  }

  # Scan out, through an output buffer at the pin, in place of the tie cell
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  set out_net [odb::dbNet_create $block scan_out_net_$chain]
  $port connect $out_net
  set pin_box [$port getBBox]
  set buffer [scan_new_inst $port_buffer scan_out_buffer_$chain [$pin_box xMin] [$core yMin]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net

  set first [[lindex $members 0] getName]
  set last [[lindex $members end] getName]
  puts "scan: chain $chain [llength $members] flops, from $first to $last"
}
puts "scan: $total scan flops in $chain_count chains, [dict size $flops] clocks, $lockups lockup latches"
