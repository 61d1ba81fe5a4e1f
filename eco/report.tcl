# B0's figures on the final layout, in one mode as sign-off reads it
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../flow/clock_report.tcl
set build $::env(BUILD)
set mode $::env(B0_MODE)
load_b0 $build/final.odb $build/final.spef [dict get [list func $::env(B0_SDC_FUNC) shift $::env(B0_SDC_SHIFT)] $mode]
check_annotation

report_b0_timing "final, $mode mode"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay max -scenes fast -format end -group_path_count 5
foreach corner {fast typ slow} {
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
if {$mode ne "func"} {
  exit
}

report_clock_tree "final"
report_macro_leaves
report_hold_buffers

# Setup through every delay cell that the hold step placed
set hold_cells [lsort -dictionary [lmap cell [get_cells -quiet -hierarchical *hold_b0_*] { get_full_name $cell }]]
foreach cell $hold_cells {
  set load [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins $cell/X]] -filter "direction == input"] {
    get_full_name $pin
  }]
  set figures {}
  foreach corner {slow fast} {
    set end [lindex [sta::find_timing_paths -path_delay max -through [get_pins $cell/A] -scenes $corner -group_path_count 1] 0]
    lappend figures [format "%+.3f" [expr {1e9 * [$end slack]}]] [get_full_name [[$end vertex] pin]]
  }
  puts [format "b0: setup through %s (before %s): %s ns slow to %s, %s ns fast to %s" $cell $load {*}$figures]
}
if {[llength $hold_cells]} {
  report_checks -path_delay max -through [lmap cell $hold_cells { get_pins $cell/A }] -scenes slow -group_path_count 5 \
    -fields {slew cap fanout} -digits 3
}

# Edits against the start: A0's final database for B0, B0's for C0
set start_odb 0_a0.odb
set start_name A0
set stepping B0
if {[info exists ::env(ECO_START)]} {
  lassign $::env(ECO_START) start_odb start_name stepping
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $build/$start_odb
set start_places [instance_places [[$start_db getChip] getBlock]]
lassign [report_edits "$stepping against $start_name" $start_places [instance_places [ord::get_db_block]]] added resized moved removed
puts [format "b0: %d of %s's %d instances added or moved (%.2f%%, at most 3%%)" [expr {$added + $moved}] $start_name \
  [dict size $start_places] [expr {100.0 * ($added + $moved) / [dict size $start_places]}]]
