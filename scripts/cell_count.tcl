# Cells and area of the synthesized netlist by top-level unit. Buffers that
# ABC adds are removed at the floorplan, so they are counted apart.
read_db $::env(BUILD)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units {u_win u_fft u_det u_exc u_dfb u_apb}

foreach unit [concat $units top] {
  foreach column {cells buffers flops gates area} {
    set count($unit,$column) 0
  }
}
set macro_area 0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit ni $units} {
    set unit top
  }
  if {[string match sg13g2_buf_* $name]} {
    incr count($unit,buffers)
    continue
  }
  incr count($unit,cells)
  set count($unit,area) [expr {$count($unit,area) + $size}]
  if {[string match sg13g2_slgcp_* $name]} {
    incr count($unit,gates)
  } elseif {[$master isSequential]} {
    incr count($unit,flops)
  }
}

puts [format "%-8s %8s %8s %8s %6s %12s" unit cells buffers flops gates "area um2"]
foreach column {cells buffers flops gates area} {
  set total($column) 0
}
foreach unit [concat $units top] {
  puts [format "%-8s %8d %8d %8d %6d %12.0f" $unit $count($unit,cells) $count($unit,buffers) \
    $count($unit,flops) $count($unit,gates) $count($unit,area)]
  foreach column {cells buffers flops gates area} {
    set total($column) [expr {$total($column) + $count($unit,$column)}]
  }
}
puts [format "%-8s %8d %8d %8d %6d %12.0f" total $total(cells) $total(buffers) $total(flops) $total(gates) $total(area)]
puts [format "%-8s %8s %8s %8s %6s %12.0f" macros "" "" "" "" $macro_area]
