# Opens a stage's input database with both corners, the flow SDC and the platform's RC
proc load_stage {odb} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $::env(BUILD)/$odb

  set ::rfi_test_controls_free 1
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Worst and total negative slack of setup and hold at each corner, in ns
proc report_stage_timing {title} {
  puts "timing: $title"
  puts [format "timing: %-6s %9s %11s %9s %11s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
      lappend figures [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts [format "timing: %-6s %9.3f %11.1f %9.3f %11.1f" $corner {*}$figures]
  }
}
