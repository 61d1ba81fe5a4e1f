# Clock wires held as FIXED during the B0 edits. The detailed router neither
# tears up nor reroutes a net whose wire is FIXED, and the wire type has no
# other effect, so the finishing step writes them back as ROUTED.

proc raw_wire {wire} {
  set raw {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend raw [$wire getOpcode $index] [$wire getData $index]
  }
  return $raw
}

# A net's wire as its raw operations, its decoded operations and its patches
proc wire_record {net} {
  set wire [$net getWire]
  set before [raw_wire $wire]

  # The decoder gives no patch offsets, so they come from the raw operations
  set rects {}
  foreach {opcode data} $before {
    lappend opcodes $opcode
    lappend operands $data
  }
  for {set index 0} {$index < [llength $opcodes]} {incr index} {
    if {([lindex $opcodes $index] & 0x1f) == 14} {
      lappend rects [lrange $operands $index $index+3]
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $::odb::dbWireDecoder_PATH {
        lappend ops [list path [$decoder getLayer]]
      } $::odb::dbWireDecoder_JUNCTION {
        lappend ops [list path [$decoder getJunctionValue]]
      } $::odb::dbWireDecoder_SHORT {
        lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer]]
      } $::odb::dbWireDecoder_VWIRE {
        lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer]]
      } $::odb::dbWireDecoder_RULE {
        lappend ops [list rule [$decoder getRule]]
      } $::odb::dbWireDecoder_POINT {
        lappend ops [list point [$decoder getPoint] [$decoder getProperty]]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point [$decoder getPoint_ext] [$decoder getProperty]]
      } $::odb::dbWireDecoder_VIA {
        lappend ops [list via [$decoder getVia]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend ops [list techvia [$decoder getTechVia]]
      } $::odb::dbWireDecoder_RECT {
        lappend ops [list rect]
      } $::odb::dbWireDecoder_ITERM {
        lappend ops [list iterm [$decoder getITerm]]
      } $::odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [$decoder getBTerm]]
      } default {
        error "b0: the wire of [$net getName] holds operation $op, which is not handled"
      }
  }
  return [list $before $ops $rects]
}

# Encode a recorded wire into the net's wire, point for point, with every
# path of the given type, and return the number of paths whose type changed
proc encode_wire {net record type} {
  lassign $record before ops rects
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }

  # Points carry no property in these wires; with three arguments addPoint
  # takes the third as an extension
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set rect_index 0
  for {set index 0} {$index < [llength $ops]} {incr index} {
    set item [lindex $ops $index]
    set rule {}
    if {[lindex $ops $index+1 0] eq "rule"} {
      set rule [list [lindex $ops $index+1 1]]
    }
    switch [lindex $item 0] {
      path {
        $encoder newPath [lindex $item 1] $type {*}$rule
      }
      short {
        $encoder newPathShort [lindex $item 1] [lindex $item 2] $type {*}$rule
      }
      vwire {
        $encoder newPathVirtualWire [lindex $item 1] [lindex $item 2] $type {*}$rule
      }
      point {
        if {[lindex $item 2] != 0} {
          error "b0: the wire of [$net getName] has a point with a property"
        }
        $encoder addPoint {*}[lindex $item 1]
      }
      via {
        $encoder addVia [lindex $item 1]
      }
      techvia {
        $encoder addTechVia [lindex $item 1]
      }
      rect {
        $encoder addRect {*}[lindex $rects $rect_index]
        incr rect_index
      }
      iterm {
        $encoder addITerm [lindex $item 1]
      }
      bterm {
        $encoder addBTerm [lindex $item 1]
      }
    }
  }
  $encoder end

  # Only the type bits of the paths may differ
  set code [dict get {FIXED 0x40 ROUTED 0x60} $type]
  set expected {}
  set changed 0
  foreach {opcode data} $before {
    set new $opcode
    if {($opcode & 0x1f) in {0 1 2 13}} {
      set new [expr {($opcode & 0x1f) | $code}]
    }
    if {$new != $opcode} {
      incr changed
    }
    lappend expected $new $data
  }
  if {[raw_wire [$net getWire]] ne $expected} {
    error "b0: the wire of [$net getName] changed when it was written as $type"
  }
  return $changed
}

proc set_wire_type {net type} {
  return [encode_wire $net [wire_record $net] $type]
}

# Every clock net is recorded as it is written, so that a wire that a
# later command drops can be written back. A net released to the router
# leaves the record.
set kept_clock_wires {}

proc set_clock_wires {block type} {
  global kept_clock_wires
  set nets 0
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      incr changed [set_wire_type $net $type]
      incr nets
      dict set kept_clock_wires [$net getName] [list $type [wire_record $net]]
    }
  }
  if {$nets == 0} {
    error "b0: no routed clock net"
  }
  puts "b0: wires of $nets clock nets written as $type, $changed paths changed type"
}

proc release_clock_wire {net} {
  global kept_clock_wires
  odb::dbWire_destroy [$net getWire]
  dict unset kept_clock_wires [$net getName]
}

# Recorded clock nets whose wire is gone or differs from the record
proc lost_clock_wires {block} {
  global kept_clock_wires
  set lost {}
  dict for {name entry} $kept_clock_wires {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [raw_wire $wire] ne [lindex $entry 1 0]} {
      lappend lost $name
    }
  }
  return $lost
}

proc report_lost_clock_wires {block where} {
  set lost [lost_clock_wires $block]
  puts "b0: [llength $lost] clock nets without their recorded wires after $where[expr {[llength $lost] ? " (first [lindex $lost 0])" : ""}]"
  return [llength $lost]
}

# The recorded wires written back where they were dropped or changed
proc restore_clock_wires {block} {
  global kept_clock_wires
  set lost [lost_clock_wires $block]
  foreach name $lost {
    lassign [dict get $kept_clock_wires $name] type record
    encode_wire [$block findNet $name] $record $type
    puts "b0: clock net $name written back with its recorded wires"
  }
  return [llength $lost]
}
