# Floorplan stage: netlist clean-up, scan flops, outline, macros, rows and power grid
source [file dirname [info script]]/load.tcl
load_stage 1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffers that ABC added, and one tie cell per load. Without arguments
# remove_buffers takes every buffer, which is safe only before the clock tree.
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set lib [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout $lib/$cell/$port
}

# Every flop becomes a scan flop now, so that timing sees them. The chains
# are stitched after placement. On IHP scan_replace crashes once a power
# grid exists, so it runs first.
scan_replace

# Outline
# The die and core are the ones fixed at RTL freeze, in whole sites and
# rows. The starting utilization that results is reported here and held to
# its target by the floorplan checks.
set site_width 0.48
set row_height 3.78
set die $::env(DIE_AREA_UM)
set core $::env(CORE_AREA_UM)
set core_width [expr {[lindex $core 2] - [lindex $core 0]}]
set core_height [expr {[lindex $core 3] - [lindex $core 1]}]
foreach {size step} [list $core_width $site_width $core_height $row_height [lindex $core 1] $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "floorplan: $size um is not a whole number of $step um steps"
  }
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, aspect %.3f, starting utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area $die -core_area $core -site CoreSite

# Tracks on the cells' grid: 0.48 across and 0.42 along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/pdn.tcl

write_db $::env(BUILD)/2_floorplan.odb
