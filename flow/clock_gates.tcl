# Clock gates ahead of the clock tree: merging and cloning
#
# A unit's coarse gate feeds the fine gates of its register groups, so a
# register behind both sat under two separately built trees, 16 buffers and
# two weak gate stages deep, and 4 ns from the clock pin. We first merge each
# fine gate into its coarse gate: the fine gate moves onto the coarse gate's
# clock and takes the AND of both enables. Both latch their enable while
# the clock is low and both see SCE, so the gated clock is the same edge
# for edge, because (C | SE) & (F | SE) = (C & F) | SE. Then every gate is
# cloned, so that each copy drives one cluster of at most six loads next to
# it and becomes a leaf of the tree above. A cluster also holds at most
# 24 fF of pins and estimated wire, which keeps a copy's output slew under
# 0.12 ns at the typical corner, where sign-off allows 0.15 ns.
set block [ord::get_db_block]
set gate_cluster_size 6
set gate_cluster_span [expr {40 * [$block getDbUnitsPerMicron]}]
set gate_cluster_cap_ff 24.0

proc gate_pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Recursive bisection of pins along the wider side, into clusters within
# the size, span and capacitance limits. A gap wider than the span is cut
# first, so that registers of one group placed in two places get separate
# copies. A cluster's load is 3.5 fF a pin (flop clock pins take 2.9 fF and
# macro clock pins 3.8 fF) and 0.18 fF/um over 1.3 times its half perimeter.
proc gate_clusters {items size span cap_ff} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set load [expr {3.5 * [llength $items] + 0.18 * 1.3 * ($width + $height) / $dbu}]
  if {[llength $items] == 1 || ([llength $items] <= $size && max($width, $height) <= $span && $load <= $cap_ff)} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]

  set gap 0
  set split 0
  for {set position 1} {$position < [llength $sorted]} {incr position} {
    set step [expr {[lindex $sorted $position $index] - [lindex $sorted [expr {$position - 1}] $index]}]
    if {$step > $gap} {
      set gap $step
      set split $position
    }
  }
  if {$gap <= $span && [llength $items] > $size} {
    set count [expr {int(ceil([llength $items] / double($size)))}]
    set split [expr {$size * (($count + 1) / 2)}]
  }
  if {$split == 0} {
    set split [expr {[llength $items] / 2}]
  }
  return [concat [gate_clusters [lrange $sorted 0 [expr {$split - 1}]] $size $span $cap_ff] \
    [gate_clusters [lrange $sorted $split end] $size $span $cap_ff]]
}

proc gate_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc gate_is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}

# Merging
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set merged 0
foreach inst [$block getInsts] {
  if {![gate_is_gate $inst]} {
    continue
  }
  while {1} {
    set clock [[$inst findITerm CLK] getNet]
    set upper ""
    foreach iterm [$clock getITerms] {
      if {[$iterm isOutputSignal] && [gate_is_gate [$iterm getInst]]} {
        set upper [$iterm getInst]
      }
    }
    if {$upper eq ""} {
      break
    }
    set name [$inst getName]
    set both [odb::dbInst_create $block $and_master ${name}_enable]
    set both_net [odb::dbNet_create $block ${name}_enable_net]
    set fine_enable [$inst findITerm GATE]
    set fine_net [$fine_enable getNet]
    [$both findITerm A] connect [[$upper findITerm GATE] getNet]
    $fine_enable disconnect
    [$both findITerm B] connect $fine_net
    [$both findITerm X] connect $both_net
    $fine_enable connect $both_net
    lassign [$inst getLocation] x y
    $both setLocation $x $y
    $both setPlacementStatus PLACED
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$upper findITerm CLK] getNet]
    incr merged
  }
}
puts "clock: $merged fine gates merged into their coarse gates"

set gates {}
foreach inst [$block getInsts] {
  if {[gate_is_gate $inst]} {
    lappend gates $inst
  }
}

# Cloning
set before [llength $gates]
set clones 0
set removed 0
foreach gate $gates {
  if {![llength [gate_loads $gate]]} {
    set output [[$gate findITerm GCLK] getNet]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $output
    incr removed
    continue
  }
  set items {}
  foreach load [gate_loads $gate] {
    lappend items [list $load {*}[gate_pin_xy $load]]
  }
  set clusters [gate_clusters $items $gate_cluster_size $gate_cluster_span $gate_cluster_cap_ff]
  set master [$gate getMaster]
  set name [$gate getName]
  set output [[$gate findITerm GCLK] getNet]
  set index 0
  foreach cluster $clusters {
    set x 0
    set y 0
    foreach load $cluster {
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    set x [expr {$x / [llength $cluster]}]
    set y [expr {$y / [llength $cluster]}]

    # The first cluster keeps the original gate
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $master ${name}_clone_$index]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_clone_net_$index]
      [$copy findITerm GCLK] connect $net
      foreach load $cluster {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "clock: $before clock gates, $removed left without loads, cloned into [expr {$before - $removed + $clones}] with at most $gate_cluster_size loads and $gate_cluster_cap_ff fF each"
