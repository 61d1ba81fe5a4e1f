# Clock tree stage: trees of clk and pclk, latency balancing, timing repair
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/clock_balance.tcl
load_stage 3_place.odb

# Trees
# IHP's Liberty allows a fanout of 8, clock nets included, so a leaf holds
# eight sinks at most. Without insertion delays the builder keeps each macro
# in the same tree as the read data flops of its wrapper instead of a
# separate macro tree, and adds no delay buffers of its own. The padding
# below balances the gated trees against each other.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 300 \
  -no_insertion_delay -repair_clock_nets -apply_ndr none

# Root buffers at the clock pins. The tree builder buffers the long wire
# from each pin only halfway along, where the port's own driver gives it a
# slow edge.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach port {clk pclk} {
  set net [[ord::get_db_block] findNet $port]
  set box [[lindex [$net getBTerms] 0] getBBox]
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads [get_pins [$iterm getName]]
  }
  insert_buffer -net [get_nets $port] -load_pins $loads -buffer_cell sg13g2_buf_16 \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name clkroot_$port -net_name clkroot_net_$port
}
write_db $::env(BUILD)/4_1_cts.odb

# Clocks are propagated before parasitics are estimated, because the
# estimate leaves out nets that carry an ideal clock.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree "built"

# Latency balancing
# A first pass pads short of the target with a long estimate of a pad's
# delay, so that no branch overshoots it, and a second pass, on the timing
# with the first pads placed, adds what is still missing.
set clock_pad_cell sg13g2_buf_4
set clock_pad_tolerance 0.04
set clock_pad_count 0
set clock_pad_stage 0.13
set clock_pad_rounding 0.0
set targets {}
foreach port {clk pclk} {
  dict set targets $port [balance_clock $port]
}
detailed_placement
estimate_parasitics -placement
report_clock_tree "first pass"

set clock_pad_stage 0.11
set clock_pad_rounding 0.5
foreach port {clk pclk} {
  balance_clock $port [dict get $targets $port]
}
detailed_placement
estimate_parasitics -placement
report_clock_tree "balanced"
report_macro_leaves

# Port budgets from the balanced tree. The SDC is read once more only here,
# because a reference pin, once set, can't be replaced in the session.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage_timing "balanced tree"

# Repair
# Data nets are repaired to 0.9 ns, three quarters of the 1.2 ns limit, to
# leave room for the B0 edit. Hold is repaired at both corners with 10 ps
# beyond the uncertainty.
repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.01 -verbose
detailed_placement
check_placement -verbose
global_connect

# Double width and spacing on every clock net above the leaves. The rule
# goes on after repair, which can fail on clock nets that carry one.
create_ndr -name clock_double \
  -width {Metal2 0.40 Metal3 0.40 Metal4 0.40 Metal5 0.40} \
  -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
set upper_nets 0
foreach port {clk pclk} {
  lassign [clock_network_pins $port] pins sinks nets
  set leaf_nets {}
  foreach sink $sinks {
    dict set leaf_nets [[[sta::sta_to_db_pin $sink] getNet] getName] 1
  }
  foreach name $nets {
    if {![dict exists $leaf_nets $name]} {
      assign_ndr -ndr clock_double -net $name
      incr upper_nets
    }
  }
}
puts "clock: double width and spacing on $upper_nets nets above the leaves"

estimate_parasitics -placement
report_stage_timing "repaired"
report_clock_tree "repaired"
report_hold_buffers
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_checks -path_delay min -scenes slow -format end -group_path_count 5
write_db $::env(BUILD)/4_cts.odb
