# Latency balancing of a built clock tree
#
# The tree builder balances each gated net on its own, so across the clock
# gates its trees end up to 2.5 ns apart, and its own latency balancing left
# 0.6 ns of skew here. We pad the trees instead. Every branch that finishes
# early gets a chain of buffers at the highest point where the whole branch
# is early, so that every register and macro clock pin of a clock ends near
# the latest one.

# Latest late arrival at the slow corner of any register or macro clock pin
# below an input pin of the clock network
proc branch_latest {iterm clock} {
  global branch_latest_memo
  set key [$iterm getName]
  if {[info exists branch_latest_memo($key)]} {
    return $branch_latest_memo($key)
  }
  set pin [get_pins $key]
  set latest -1.0
  if {[get_property $pin is_register_clock]} {
    set arrivals [clock_arrivals $pin]
    if {[dict exists $arrivals [list $clock slow max]]} {
      set latest [dict get $arrivals [list $clock slow max]]
    }
  } else {
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          set latest [expr {max($latest, [branch_latest $load $clock])}]
        }
      }
    }
  }
  set branch_latest_memo($key) $latest
  return $latest
}

# Pads every branch below a net that ends more than a tolerance before the
# target, given the padding already added above the net
proc pad_branches {net clock target offset} {
  global clock_pad_count
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    set latest [branch_latest $iterm $clock]
    if {$latest < 0} {
      continue
    }
    set deficit [expr {$target - $latest - $offset}]
    set stages 0
    if {$deficit > $::clock_pad_tolerance} {
      set stages [expr {int(floor($deficit / $::clock_pad_stage + $::clock_pad_rounding))}]
    }
    # Pads stand at the pin, which for a macro is far from its origin
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    for {set index 0} {$index < $stages} {incr index} {
      incr clock_pad_count
      insert_buffer -buffer_cell $::clock_pad_cell -load_pins [get_pins [$iterm getName]] -location $location \
        -buffer_name clkpad_$clock_pad_count -net_name clkpad_net_$clock_pad_count
    }
    set added [expr {$offset + $stages * $::clock_pad_stage}]
    if {![get_property [get_pins [$iterm getName]] is_register_clock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          pad_branches [$output getNet] $clock $target $added
        }
      }
    }
  }
}

# Pads the tree of one clock port up to a target arrival, by default a margin
# short of its latest register or macro clock pin, and returns the target
proc balance_clock {port {target {}}} {
  global branch_latest_memo clock_pad_count
  array unset branch_latest_memo
  sta::worst_slack_cmd max
  set root [[ord::get_db_block] findNet $port]
  set latest -1.0
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      set latest [expr {max($latest, [branch_latest $iterm $port])}]
    }
  }
  if {$target eq ""} {
    set target [expr {$latest - $::clock_pad_margin}]
  }
  set before $clock_pad_count
  pad_branches $root $port $target 0.0
  puts [format "clock: %s padded to %.3f ns at slow with %d buffers, latest pin before at %.3f ns" \
    $port $target [expr {$clock_pad_count - $before}] $latest]
  return $target
}
