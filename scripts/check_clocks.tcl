# Clock trees of the final layout: slew at every pin in each corner and mode, insertion delay and skew in func
#
# Inputs come from the environment, because openroad passes no arguments:
#   CHECK_ODB                                            the final database
#   CHECK_SPEF_SLOW, CHECK_SPEF_TYPICAL, CHECK_SPEF_FAST  parasitics of each corner
#   CHECK_SDC_FUNC, CHECK_SDC_SHIFT                       constraints of each mode
#   CHECK_REPORTS                                        folder for the log of each session
# Without CHECK_CORNER the script runs itself once for every corner and mode,
# because figures of several corners in one session mix.

set slew_limit 0.5
set insertion_limit 3.0
set skew_limit 0.6
set corners {slow typical fast}
set modes {func shift}

set failures 0
proc fail {message} {
  incr ::failures
  puts "check_clocks: FAIL $message"
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    return ""
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {$path ne "" && ![file readable $path]} {
    fail "$name: no file $path"
    return ""
  }
  return $path
}

# Driver: one session for each corner and mode
if {![info exists ::env(CHECK_CORNER)]} {
  set reports [need CHECK_REPORTS]
  if {$reports eq ""} {
    exit 1
  }
  if {[catch {file mkdir $reports} message]} {
    fail "no report folder $reports: $message"
    exit 1
  }
  set failed {}
  foreach mode $modes {
    foreach corner $corners {
      set ::env(CHECK_CORNER) $corner
      set ::env(CHECK_MODE) $mode
      set log [file join $reports clocks_${mode}_$corner.log]
      if {[catch {exec openroad -exit -no_init -no_splash -threads [ord::thread_count] [file normalize [info script]] \
          |& tee $log >@ stdout}]} {
        lappend failed "$mode $corner"
      }
    }
  }
  if {[llength $failed]} {
    puts "check_clocks: FAIL in [llength $failed] of [expr {[llength $modes] * [llength $corners]}] sessions: [join $failed {, }]"
    exit 1
  }
  puts "check_clocks: PASS"
  exit 0
}

# One corner and one mode
set corner $::env(CHECK_CORNER)
set mode [need CHECK_MODE]
set label "$mode $corner"
source [file join [file dirname [file normalize [info script]]] .. flow clock_report.tcl]

proc stop {} {
  puts "check_clocks: $::label FAIL, $::failures failures"
  exit 1
}

switch $corner {
  slow {
    set libs [need SLOW_LIB_FILES]
  }
  fast {
    set libs [need FAST_LIB_FILES]
  }
  typical {
    set libs [list [need PLATFORM_DIR]/lib/sg13g2_stdcell_typ_1p20V_25C.lib {*}[need ADDITIONAL_TYP_LIBS]]
  }
  default {
    fail "unknown corner $corner"
  }
}
set odb [need_file CHECK_ODB]
set spef [need_file CHECK_SPEF_[string toupper $corner]]
set sdc [need_file CHECK_SDC_[string toupper $mode]]
if {$failures} {
  stop
}

# Layout and parasitics
puts "check_clocks: $label: $odb, $spef, $sdc"
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} {
    fail "$label: Liberty $lib not read: $message"
  }
}
if {[catch {read_db $odb} message]} {
  fail "$label: database $odb not read: $message"
  stop
}

# The SPEF is read with the session's own divider. Sign-off writes '|' for
# this layout, and read with '|' as the divider it leaves hundreds of the
# tree's nets without parasitics.
if {[catch {read_spef $spef} message]} {
  fail "$label: SPEF $spef not read: $message"
  stop
}

# Constraints as sign-off reads them. The flow sets rfi_test_controls_free
# while it builds, but sign-off holds scan_en and test_mode by case analysis,
# so it must stay unset here. The tree is built, so port budgets count from it.
unset -nocomplain ::rfi_test_controls_free
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "$label: SDC $sdc not read: $message"
  stop
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::worst_slack_cmd max

# Drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    dict set unannotated $name 1
  }
}

foreach clock {clk pclk} {
  if {[get_ports -quiet $clock] eq "" || [get_clocks -quiet $clock] eq ""} {
    fail "$label $clock: no such port or clock"
    continue
  }
  lassign [clock_network_pins $clock] pins sinks nets

  # Parasitics and arrivals on every pin
  set bare {}
  set unclocked {}
  set late {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $unannotated $name]} {
      lappend bare $name
    }
    set arrivals [clock_arrivals $pin]
    if {[dict exists $arrivals [list $clock default max]]} {
      dict set late $name [dict get $arrivals [list $clock default max]]
    } else {
      lappend unclocked $name
    }
  }
  if {[llength $bare]} {
    fail "$label $clock: [llength $bare] drivers of the tree have no parasitics in $spef, first [lindex $bare 0]"
  }
  if {[llength $unclocked]} {
    fail "$label $clock: [llength $unclocked] of [llength $pins] pins of the tree have no arrival of $clock, first [lindex $unclocked 0]"
  }
  if {![llength $bare] && ![llength $unclocked]} {
    puts "check_clocks: ok   $label $clock: [llength $pins] pins on [llength $nets] nets, every driver extracted and every pin clocked"
  }

  # Slew at every pin of the tree
  set worst 0.0
  set worst_pin ""
  set over {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
      lappend over [list $slew [get_full_name $pin]]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set over [lsort -real -decreasing -index 0 $over]
  foreach item [lrange $over 0 19] {
    fail [format "%s %s: slew %.3f ns at %s is over %.2f ns" $label $clock {*}$item $slew_limit]
  }
  if {[llength $over] > 20} {
    fail "$label $clock: [expr {[llength $over] - 20}] more pins over $slew_limit ns"
  }
  if {![llength $over]} {
    puts [format "check_clocks: ok   %s %s: slew worst %.3f ns at %s" $label $clock $worst $worst_pin]
  }

  # Insertion delay and skew over the register and macro clock pins, from their late arrivals
  if {$mode ne "func"} {
    continue
  }
  set times {}
  foreach sink $sinks {
    if {[dict exists $late [get_full_name $sink]]} {
      lappend times [dict get $late [get_full_name $sink]]
    }
  }
  if {![llength $times]} {
    fail "$label $clock: no clock arrival at any of [llength $sinks] register and macro clock pins"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]
  set figures [format "%d clock pins, min %.3f mean %.3f max %.3f skew %.3f ns" [llength $times] $low $mean $high $skew]
  if {$high > $insertion_limit} {
    fail [format "%s %s: insertion delay %.3f ns is over %.1f ns (%s)" $label $clock $high $insertion_limit $figures]
  }
  if {$skew > $skew_limit} {
    fail [format "%s %s: skew %.3f ns is over %.1f ns (%s)" $label $clock $skew $skew_limit $figures]
  }
  if {$high <= $insertion_limit && $skew <= $skew_limit} {
    puts "check_clocks: ok   $label $clock: $figures"
  }
}

if {$failures} {
  stop
}
puts "check_clocks: $label PASS"
