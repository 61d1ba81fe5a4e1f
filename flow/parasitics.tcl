# Extraction for the flow's own timing, in the form sign-off uses
#
# The platform's RC script gives the vias almost no resistance, so each cut
# layer takes its resistance from the technology LEF, as sign-off's
# extraction does. Sign-off then scales the capacitance by 1.12 at the slow
# corner and by 0.88 at the fast one (the C_UNIT of its SPEF), so the flow
# writes the same three views: the nominal one, and the slow and fast ones
# beside it with _slow and _fast before the suffix.
proc tech_cut_resistances {lef} {
  set found {}
  set layer ""
  set cut 0
  set file [open $lef]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $file
  return $found
}

proc extract_corners {spef} {
  set cuts [tech_cut_resistances $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
  if {[dict size $cuts] < 5} {
    error "extract: only [dict size $cuts] cut layers with a resistance in the technology LEF"
  }
  dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "extract: $layer $ohms ohm a cut"
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef

  set root [file rootname $spef]
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open $spef]
    set out [open ${root}_$corner.spef w]
    set replaced 0
    while {[gets $in line] >= 0} {
      if {!$replaced && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
        set line "*C_UNIT $scale PF"
        set replaced 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$replaced} {
      error "extract: no *C_UNIT 1 PF line in $spef"
    }
    puts "extract: ${root}_$corner.spef with capacitance times $scale"
  }
}
