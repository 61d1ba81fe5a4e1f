# Pins by edge, next to the logic that they serve. Regions are in die
# coordinates and follow the macro rows placed by macros.tcl.
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]

# The macros' edges that bound the pin regions
proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  error "pins: no macro matches $pattern"
}
set ovl_bottom [lindex [macro_box {u_ovl_mem\M}] 1]
set channel_bottom [lindex [macro_box {u_sym_mem0\M}] 3]
set channel_top [lindex [macro_box {u_wgt_mem\M}] 1]
set corner_east [expr {$core_x0 + $::env(CORNER_KEEPOUT_UM) - $::env(MACRO_HALO_UM)}]

# Clock at the southwest corner, beside the modem's clock generator
place_pin -pin_name clk -layer Metal2 -location [list [expr {$core_x0 + 2.4}] 0] -force_to_die_boundary

# Samples on the west edge just below the overlap buffer
set_io_pin_constraint -pin_names [get_ports {smp_valid smp_data[*]}] \
  -region [format "left:%.2f-%.2f" [expr {$ovl_bottom - 60}] [expr {$ovl_bottom - 10}]]

# FFT bins in on the west edge, and corrected bins out on the east edge,
# at the two mouths of the excision channel
set channel [format "%.2f-%.2f" [expr {$channel_bottom + 20}] [expr {$channel_top - 20}]]
set_io_pin_constraint -pin_names [get_ports {bin_in_*}] -region left:$channel
set_io_pin_constraint -pin_names [get_ports {bin_out_*}] -region right:$channel

# Resets, test, scan and APB on the south edge under the corner keep-out
set_io_pin_constraint \
  -pin_names [get_ports {rst_n pclk presetn test_mode scan_en scan_in[*] scan_out[*] apb_*}] \
  -region [format "bottom:%.2f-%.2f" [expr {$core_x0 + 6}] $corner_east]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
