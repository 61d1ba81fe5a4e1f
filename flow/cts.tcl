# Clock tree stage: trees of clk and pclk, latency balancing, timing repair
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/clock_balance.tcl
load_stage 3_place.odb

# Clock gates, one copy for each cluster of loads
source [file dirname [info script]]/clock_gates.tcl
detailed_placement

# Trunk of clk from the southwest corner to the middle of the die
# The pin's own driver only sees the first trunk buffer. The buffers stand
# every 500 um along the west edge and then east through the middle band,
# which holds no macros, and the last one drives the tree.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_box [[ord::get_db_block] getCoreArea]
set centre_x [expr {([$core_box xMin] + [$core_box xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core_box yMin] + [$core_box yMax]) / 2.0 / $dbu}]
set clock_pin [[lindex [[[ord::get_db_block] findNet clk] getBTerms] 0] getBBox]
set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$core_box yMin] / double($dbu)}]
set trunk_step 500.0
set trunk_length [expr {($centre_y - $pin_y) + ($centre_x - $pin_x)}]
set trunk_stages [expr {int(ceil($trunk_length / $trunk_step))}]
set trunk_points {}
for {set stage 0} {$stage <= $trunk_stages} {incr stage} {
  set along [expr {$trunk_length * $stage / $trunk_stages}]
  if {$along <= $centre_y - $pin_y} {
    lappend trunk_points [list $pin_x [expr {$pin_y + $along}]]
  } else {
    lappend trunk_points [list [expr {$pin_x + $along - ($centre_y - $pin_y)}] $centre_y]
  }
}

# Inserted from the middle back to the pin, each on the loads of the one before
set loads {}
foreach iterm [[[ord::get_db_block] findNet clk] getITerms] {
  lappend loads [get_pins [$iterm getName]]
}
# The tool appends a number to the names, so each buffer is found from its loads
set trunk_cells {}
set trunk_nets {}
for {set stage $trunk_stages} {$stage >= 0} {incr stage -1} {
  insert_buffer -net [get_nets clk] -load_pins $loads -buffer_cell sg13g2_buf_16 \
    -location [lindex $trunk_points $stage] -buffer_name clktrunk_$stage -net_name clktrunk_net_$stage
  set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  lappend trunk_cells [$buffer getName]
  lappend trunk_nets [$net getName]
  set loads [get_pins [[$buffer findITerm A] getName]]
}
set tap_net [lindex $trunk_nets 0]

# The trunk's supplies are joined before it is made untouchable, because
# global_connect passes over cells that are dont_touch
global_connect
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets [lrange $trunk_nets 1 end]]
puts [format "clock: trunk of %d buffers over %.0f um to %.1f %.1f" [expr {$trunk_stages + 1}] $trunk_length $centre_x $centre_y]

# Trees
# IHP's Liberty allows a fanout of 8, clock nets included, so a leaf holds
# eight sinks at most. The gate copies are sinks of the tree, which is built
# only from the trunk's end and from pclk, so the copies keep their direct
# nets. Without insertion delays the builder keeps each macro in the same
# tree as the read data flops of its wrapper instead of a separate macro
# tree, and adds no delay buffers of its own. The builder skips a net that
# a buffer of its own list drives, so the trunk's buf_16 stays off that list.
clock_tree_synthesis -clk_nets [list $tap_net pclk] \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 500 \
  -no_insertion_delay -repair_clock_nets -apply_ndr none

# IHP's fanout limit of 8 binds the tree's nets too. In run a0 the builder
# gave pclk's first buffer 16 loads. Each net of the tree with more loads is
# split, by position, among buffers of its own, one level more for every
# pin below it, so the branch stays balanced.
set split_nets 0
foreach port {clk pclk} {
  lassign [clock_network_pins $port] pins sinks nets
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list [$iterm getName] $x $y]
      }
    }
    set count [llength $loads]
    if {$count <= 8} {
      continue
    }
    set groups [expr {($count + 7) / 8}]
    set size [expr {($count + $groups - 1) / $groups}]
    set loads [lsort -integer -index 1 $loads]
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      set xs 0.0
      set ys 0.0
      set group_pins {}
      foreach load $group {
        lassign $load pin_name x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        lappend group_pins [get_pins $pin_name]
      }
      set n [llength $group]
      insert_buffer -net [get_nets $name] -load_pins $group_pins -buffer_cell sg13g2_buf_8 \
        -location [list [expr {$xs / $n / $dbu}] [expr {$ys / $n / $dbu}]] \
        -buffer_name clksplit_${split_nets}_$g -net_name clksplit_net_${split_nets}_$g
    }
    puts "clock: $name split, $count loads among $groups buffers"
    incr split_nets
  }
}
puts "clock: $split_nets tree nets over a fanout of 8 split"

# Root buffer at the pclk pin. The tree builder buffers the long wire from
# the pin only halfway along, where the port's own driver gives it a slow edge.
set net [[ord::get_db_block] findNet pclk]
set box [[lindex [$net getBTerms] 0] getBBox]
set loads {}
foreach iterm [$net getITerms] {
  lappend loads [get_pins [$iterm getName]]
}
insert_buffer -net [get_nets pclk] -load_pins $loads -buffer_cell sg13g2_buf_16 \
  -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
  -buffer_name clkroot_pclk -net_name clkroot_net_pclk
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
# The target stands 0.1 ns short of the latest pin, because each pad also
# loads the branch above it: padding up to the latest pin itself pushed the
# tree 0.19 ns past it, towards the 3.0 ns limit.
set clock_pad_cell sg13g2_buf_4
set clock_pad_margin 0.1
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
