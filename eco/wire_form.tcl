# Wires in the form that the detailed router reads correctly
#
# The router reads a net's wire path by path (OpenROAD's drt, io::Parser::
# updateNetRouting). It finds the layer after a via from the layer of the
# path's start, not from the via before it, so where a path goes on through
# a second via, as it does down two layers, the wire after that via lies on
# the wrong layer in the router's view, and its true layer looks empty
# there. It also takes every segment at the layer's default width, whatever
# the net's rule. The extraction writes every wire in such paths (odb's
# orderWires), so A0's database holds them.
#
# Before the router reads the database, every routed signal net is written
# with each segment, via and patch as a path of its own, and each segment
# wider than the layer's default also as a patch of its true size. The
# shapes of the written wire, patches aside, must equal the shapes before.
# Afterwards each net that still holds that form gets its recorded wire
# back, so that the router's view is the only thing that changes.

# Shapes of a net's wire, each as {layer-or-via x0 y0 x1 y1}, sorted
proc wire_shapes {net} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set name "via:[$via getName]"
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}

# A wire's segments, vias and patches, each with what it needs to stand
# alone: {segment layer rule x0 y0 ext0 x1 y1 ext1}, {via layer kind via x y}
# and {rect layer x y dx0 dy0 dx1 dy1}. An extension is "" where the point
# has none.
proc wire_parts {net} {
  set wire [$net getWire]
  # The decoder gives no patch offsets, so they come from the raw operations
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  set parts {}
  set points {}
  set layer {}
  set rule {}
  set cur {}
  set cur_ext {}
  set rect_index 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      set rule {}
      set cur {}
      set cur_ext {}
    } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
      set junction [$decoder getJunctionValue]
      if {![dict exists $points $junction]} {
        error "wire form: [$net getName] has a junction to $junction, which is not a point"
      }
      lassign [dict get $points $junction] cur layer
      set layer [$decoder getLayer]
      set rule {}
      set cur_ext {}
    } elseif {$op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      # A path joined to a junction by a short or a virtual wire: no shape
      # runs from the junction, so the path starts at its own first point
      set layer [$decoder getLayer]
      set rule {}
      set cur {}
      set cur_ext {}
    } elseif {$op == $::odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      if {$op == $::odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
        set ext {}
      } else {
        lassign [$decoder getPoint_ext] x y ext
        set point [list $x $y]
      }
      if {$cur ne "" && $point ne $cur} {
        lappend parts [list segment $layer $rule {*}$cur $cur_ext {*}$point $ext]
      }
      set cur $point
      set cur_ext $ext
      dict set points [$decoder getJunctionId] [list $point $layer]
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      if {$cur eq ""} {
        error "wire form: [$net getName] has a via with no point before it"
      }
      if {$op == $::odb::dbWireDecoder_VIA} {
        lappend parts [list via $layer block [$decoder getVia] {*}$cur]
      } else {
        lappend parts [list via $layer tech [$decoder getTechVia] {*}$cur]
      }
      set layer [$decoder getLayer]
      set cur_ext {}
      dict set points [$decoder getJunctionId] [list $cur $layer]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lappend parts [list rect $layer {*}$cur {*}[lindex $rects $rect_index]]
      incr rect_index
    }
  }
  return $parts
}

# The wire type of a net's first path
proc wire_type_of {net} {
  set code [expr {[[$net getWire] getOpcode 0] & 0xe0}]
  return [dict get {64 FIXED 96 ROUTED} $code]
}

# Raw operations with the wire type bits of the paths taken out
proc raw_untyped {wire} {
  set raw {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    set opcode [$wire getOpcode $index]
    if {($opcode & 0x1f) in {0 1 2 13}} {
      set opcode [expr {$opcode & 0x1f}]
    }
    lappend raw $opcode [$wire getData $index]
  }
  return $raw
}

# A net's wire written as its parts, each a path of its own, with a patch
# of true size for each wide segment. Returns the number of patches.
proc encode_parts {net parts type} {
  set layer_width {}
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  set wide {}
  foreach part $parts {
    switch [lindex $part 0] {
      segment {
        lassign $part - layer rule x0 y0 e0 x1 y1 e1
        if {$rule ne ""} {
          $encoder newPath $layer $type $rule
        } else {
          $encoder newPath $layer $type
        }
        $encoder addPoint $x0 $y0 {*}$e0
        $encoder addPoint $x1 $y1 {*}$e1
        if {$rule ne "" && [$rule getWidth] > [$layer getWidth]} {
          lappend wide [list $layer $rule $x0 $y0 $e0 $x1 $y1 $e1]
        }
      }
      via {
        lassign $part - layer kind via x y
        $encoder newPath $layer $type
        $encoder addPoint $x $y
        if {$kind eq "tech"} {
          $encoder addTechVia $via
        } else {
          $encoder addVia $via
        }
      }
      rect {
        lassign $part - layer x y dx0 dy0 dx1 dy1
        $encoder newPath $layer $type
        $encoder addPoint $x $y
        $encoder addRect $dx0 $dy0 $dx1 $dy1
      }
    }
  }
  # The true box of a wide segment, as a patch at its first point
  foreach segment $wide {
    lassign $segment layer rule x0 y0 e0 x1 y1 e1
    set half [expr {[$rule getWidth] / 2}]
    if {$e0 eq ""} { set e0 $half }
    if {$e1 eq ""} { set e1 $half }
    if {$x0 == $x1} {
      lassign [lsort -integer [list $y0 $y1]] low high
      set ends [expr {$y0 <= $y1 ? [list $e0 $e1] : [list $e1 $e0]}]
      set box [list [expr {$x0 - $half}] [expr {$low - [lindex $ends 0]}] [expr {$x0 + $half}] [expr {$high + [lindex $ends 1]}]]
    } else {
      lassign [lsort -integer [list $x0 $x1]] low high
      set ends [expr {$x0 <= $x1 ? [list $e0 $e1] : [list $e1 $e0]}]
      set box [list [expr {$low - [lindex $ends 0]}] [expr {$y0 - $half}] [expr {$high + [lindex $ends 1]}] [expr {$y0 + $half}]]
    }
    lassign $box bx0 by0 bx1 by1
    $encoder newPath $layer $type
    $encoder addPoint $x0 $y0
    $encoder addRect [expr {$bx0 - $x0}] [expr {$by0 - $y0}] [expr {$bx1 - $x0}] [expr {$by1 - $y0}]
  }
  $encoder end
  return [llength $wide]
}

# Whether a wire is already in the router's form, as the router writes
# it: every path starts as a path of its own (no junction, short or
# virtual start), carries no rule, and holds one segment, one via or one
# patch. Opcodes of odb's wire codec: 0 path, 1 short, 2 junction, 3 rule,
# 4 to 6 point coordinates, 7 and 8 vias, 13 virtual wire.
proc readable_form {wire} {
  set vias 0
  set coordinates 0
  for {set index 0} {$index < [$wire length]} {incr index} {
    set opcode [expr {[$wire getOpcode $index] & 0x1f}]
    if {$opcode in {1 2 3 13}} {
      return 0
    } elseif {$opcode == 0} {
      set vias 0
      set coordinates 0
    } elseif {$opcode in {7 8}} {
      if {[incr vias] > 1} {
        return 0
      }
    } elseif {$opcode in {4 5 6}} {
      if {[incr coordinates] > 3} {
        return 0
      }
    }
  }
  return 1
}

# Written forms: net name -> {the net's own wire, kept apart from the net,
# and the raw form written in its place}
set wire_forms {}

# Every routed signal net not yet in the router's form written in it. The net's own wire
# is kept unchanged beside it, since the encoder cannot write an extracted
# wire back operation for operation. The clock nets' records
# (set_clock_wires) follow, so that a clock wire written back is written
# in this form too. Returns the number of nets written.
proc readable_wires {block} {
  global wire_forms kept_clock_wires
  set nets 0
  set patches 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [[$net getWire] length] == 0} {
      continue
    }
    set name [$net getName]
    if {[dict exists $wire_forms $name]} {
      lassign [dict get $wire_forms $name] own form
      if {[raw_untyped [$net getWire]] eq $form} {
        continue
      }
      # Written anew since: the new wire stands
      odb::dbWire_destroy $own
      dict unset wire_forms $name
    }
    if {[readable_form [$net getWire]]} {
      continue
    }
    set type [wire_type_of $net]
    set shapes [lsort -unique [wire_shapes $net]]
    set parts [wire_parts $net]
    set own [$net getWire]
    $own detach
    odb::dbWire_create $net
    set wide [encode_parts $net $parts $type]
    # A patch of a wide segment repeats the segment's own box
    if {[lsort -unique [wire_shapes $net]] ne $shapes} {
      odb::dbWire_destroy [$net getWire]
      $own attach $net
      error "wire form: the shapes of $name changed when it was written in the router's form"
    }
    dict set wire_forms $name [list $own [raw_untyped [$net getWire]]]
    if {[dict exists $kept_clock_wires $name]} {
      dict set kept_clock_wires $name [list $type [wire_record $net]]
    }
    incr nets
    incr patches $wide
  }
  puts "route: $nets nets written in the router's form, $patches patches for wide segments"
  return $nets
}

# Each net that still holds the router's form gets its own wire back, in
# its present wire type. Nets that the router wrote anew keep its wires.
proc original_wires {block} {
  global wire_forms kept_clock_wires
  set back 0
  set kept 0
  dict for {name entry} $wire_forms {
    lassign $entry own form
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [raw_untyped [$net getWire]] ne $form} {
      odb::dbWire_destroy $own
      incr kept
      continue
    }
    set type [wire_type_of $net]
    odb::dbWire_destroy [$net getWire]
    $own attach $net
    if {[wire_type_of $net] ne $type} {
      set_wire_type $net $type
    }
    if {[dict exists $kept_clock_wires $name]} {
      dict set kept_clock_wires $name [list $type [wire_record $net]]
    }
    incr back
  }
  set wire_forms {}
  puts "route: $back nets given their own wires back, $kept written anew by the router or torn up"
  return $back
}
