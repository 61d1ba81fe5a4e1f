# B0 sessions: a database at the three corners, with B0's constraints
proc load_b0 {odb spef {sdc ""}} {
  define_corners slow typ fast
  foreach {corner libs} [list slow $::env(SLOW_LIB_FILES) typ $::env(TYP_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  read_corner_parasitics $spef

  # Port budgets count from the tree's mean arrival, so the constraints
  # follow the parasitics. For repair the test controls stay free, as in
  # A0's flow, so that it also sees the shift paths and the reset bypass.
  # A mode's own file is read as sign-off reads it.
  if {$sdc eq ""} {
    set ::rfi_test_controls_free 1
    set sdc $::env(B0_SDC_FUNC)
  }
  set ::clock_tree_built 1
  read_sdc $sdc
}

# The flow's extraction: nominal for typical, _slow and _fast beside it
proc read_corner_parasitics {spef} {
  set root [file rootname $spef]
  read_spef -corner typ $spef
  read_spef -corner slow ${root}_slow.spef
  read_spef -corner fast ${root}_fast.spef
}

# Worst setup and hold slack at each corner, and the design rule misses
proc report_b0_timing {title} {
  puts "b0: $title"
  foreach corner {slow typ fast} {
    set scene [sta::find_scene $corner]
    puts [format "b0: %-5s setup %+.3f ns (TNS %.3f), hold %+.3f ns (TNS %.3f)" $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  puts "b0: [sta::max_slew_violation_count] pins over their transition limit, [sta::max_capacitance_violation_count] over capacitance"
}

# Loaded nets that the extraction left without parasitics, or with a part
# of them, most often an open that the router did not report. Drivers
# without a load (unread ports, spare outputs) are left out.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set bare {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$pin eq ""} {
      lappend bare $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend bare $name
    }
  }
  if {![regexp {Found (\d+) partially unannotated} $text -> partial]} {
    error "b0: no count of partly annotated drivers in report_parasitic_annotation"
  }
  if {[llength $bare] || $partial} {
    error "b0: [llength $bare] loaded drivers without parasitics (first [lindex $bare 0]), $partial with a part of them"
  }
  puts "b0: every loaded net has parasitics"
}

# Masters and places of the instances, fill left out
proc instance_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Added, resized and moved instances between two such records
proc report_edits {title before after} {
  set added {}
  set resized 0
  set moved 0
  dict for {name place} $after {
    if {![dict exists $before $name]} {
      dict incr added [lindex $place 0]
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $place 0]} {
      incr resized
    }
    if {[lrange $old 1 end] ne [lrange $place 1 end]} {
      incr moved
    }
  }
  set removed 0
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  set count [tcl::mathop::+ 0 {*}[dict values $added]]
  set kinds [join [lmap {master number} [lsort -stride 2 $added] { list $number $master }] ", "]
  puts "b0: $title: $count cells added[expr {$count ? " ($kinds)" : ""}], $resized resized, $moved moved, $removed removed"
  return [list $count $resized $moved $removed]
}
