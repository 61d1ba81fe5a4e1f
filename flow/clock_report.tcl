# Clock tree and repair figures, measured at every register and macro clock pin

# The clock network of a clock port, through buffers and gates down to the
# register and macro clock pins: its pins, those sinks and its nets
proc clock_network_pins {port} {
  set block [ord::get_db_block]
  set pins [list [sta::get_port_pin [get_ports $port]]]
  set sinks {}
  set nets [list [$block findNet $port]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set pin [get_pins [$iterm getName]]
      lappend pins $pin
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $pins $sinks [dict keys $seen]]
}

# Late and early clock arrival at a pin, by clock and corner
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        continue
      }
      set time [expr {1e9 * [$path arrival]}]
      set key [list $clock $corner $side]
      if {![dict exists $found $key]} {
        dict set found $key $time
      } elseif {$side eq "max"} {
        dict set found $key [expr {max($time, [dict get $found $key])}]
      } else {
        dict set found $key [expr {min($time, [dict get $found $key])}]
      }
    }
    $paths finish
  }
  return $found
}

# Insertion delay and skew of each clock at each corner, from the late
# arrival at every register and macro clock pin, and the worst slew on
# any pin of the tree. Skew is the spread of the late arrivals.
proc report_clock_tree {title {slew_limit 0.5}} {
  sta::worst_slack_cmd max
  puts "clock: $title"
  puts [format "clock: %-5s %-6s %6s %9s %9s %9s %9s %10s" clock corner sinks "min (ns)" "mean" "max (ns)" "skew" "slew (ns)"]
  foreach port {clk pclk} {
    lassign [clock_network_pins $port] pins sinks
    set late {}
    foreach sink $sinks {
      dict for {key time} [clock_arrivals $sink] {
        lassign $key clock corner side
        if {$clock eq $port && $side eq "max"} {
          dict lappend late $corner $time
        }
      }
    }
    foreach corner {slow fast} {
      set scene [list [sta::find_scene $corner]]
      set worst_slew 0.0
      set worst_pin ""
      set over 0
      foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set slew 0.0
        foreach edge {rise fall} {
          set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scene max 0 6])}]
        }
        if {$slew > $slew_limit} {
          incr over
        }
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_pin [get_full_name $pin]
        }
      }
      if {![dict exists $late $corner]} {
        puts [format "clock: %-5s %-6s %6d  no propagated arrival" $port $corner [llength $sinks]]
        continue
      }
      set times [dict get $late $corner]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "clock: %-5s %-6s %6d %9.3f %9.3f %9.3f %9.3f %10.3f  %d pins over %.2f, worst %s" \
        $port $corner [llength $times] $low $mean $high [expr {$high - $low}] $worst_slew $over $slew_limit $worst_pin]
    }
  }
}

# Each macro clock pin against the read data flops of its own wrapper
proc report_macro_leaves {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set wrapper [join [lrange [split [$inst getName] /] 0 end-1] /]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set leaf [$iterm getNet]
      set macro_time [dict get [clock_arrivals [get_pins [$iterm getName]]] [list clk slow max]]
      set flops 0
      set shared 0
      set spread 0.0
      foreach flop [get_cells -quiet $wrapper/r*data*] {
        foreach pin [get_pins -of_objects $flop] {
          if {[get_property $pin is_register_clock]} {
            set clock_pin $pin
          }
        }
        incr flops
        set net [[sta::sta_to_db_pin $clock_pin] getNet]
        if {$net eq $leaf} {
          incr shared
        }
        set time [dict get [clock_arrivals $clock_pin] [list clk slow max]]
        set spread [expr {max($spread, abs($time - $macro_time))}]
      }
      puts [format "clock: macro %-45s %s %3d read flops, %3d on its leaf, within %.3f ns at slow" \
        $wrapper $name $flops $shared $spread]
    }
  }
}

# Hold buffers that repair added, by name prefix, against the standard cell area
proc report_hold_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match "hold*" [lindex [split [$inst getName] /] end]]} {
      incr count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts [format "hold: %d hold buffers, %.0f um2 of %.0f um2 standard cell area (%.2f%%)" \
    $count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
}
