# Macro rows along the north and south edges, each facing a logic channel.
# Every macro has its pins along one long edge: R0 puts them south, MX north.
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]
set spacing $::env(MACRO_SPACING_UM)

# The one macro instance whose name matches the pattern
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Lower-left corner on the Metal2 and Metal1 track grid, rounded into the core
proc put_macro {inst x y orient} {
  set x [expr {0.48 * ceil($x / 0.48 - 1e-6)}]
  set y [expr {0.42 * floor($y / 0.42 + 1e-6)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-40s %-3s at %8.2f %8.2f" [$inst getName] $orient $x $y]
}

set banks {}
foreach index {0 1 2 3} {
  lappend banks [find_macro "u_fft_bank$index\\M"]
}
set ovl [find_macro {u_ovl_mem\M}]
set hist [find_macro {u_hist_mem\M}]
set wgt [find_macro {u_wgt_mem\M}]
set bits [find_macro {u_bits_mem\M}]
set syms [list [find_macro {u_sym_mem0\M}] [find_macro {u_sym_mem1\M}]]

# North edge: the four FFT banks, centred, pins south into the FFT channel
set bank_height [macro_height [lindex $banks 0]]
set row_width [expr {4 * [macro_width [lindex $banks 0]] + 3 * $spacing}]
set x [expr {($core_x0 + $core_x1 - $row_width) / 2}]
set north_y [expr {$core_y1 - $bank_height}]
foreach bank $banks {
  put_macro $bank $x $north_y R0
  set x [expr {$x + [macro_width $bank] + $spacing}]
}

# North second tier: overlap buffer west, histories east, pins north across the FFT channel
set tier_top [expr {$north_y - $::env(FFT_CHANNEL_UM)}]
put_macro $ovl $core_x0 [expr {$tier_top - [macro_height $ovl]}] MX
put_macro $hist [expr {$core_x1 - [macro_width $hist]}] [expr {$tier_top - [macro_height $hist]}] MX
set middle_top [expr {$tier_top - max([macro_height $ovl], [macro_height $hist])}]

# South edge: the symbol buffers east of the corner keep-out, pins north into the excision channel
set sym_height [macro_height [lindex $syms 0]]
set x [expr {$core_x0 + $::env(CORNER_KEEPOUT_UM)}]
foreach sym $syms {
  put_macro $sym $x $core_y0 MX
  set x [expr {$x + [macro_width $sym] + $spacing}]
}
if {$x - $spacing > $core_x1} {
  error [format "macros: the symbol buffers end at x = %.1f, beyond the core's east edge at %.1f" [expr {$x - $spacing}] $core_x1]
}

# South second tier: weights and bit loading near the centre, pins south across the excision channel
set tier_y [expr {$core_y0 + $sym_height + $::env(EXCISION_CHANNEL_UM)}]
set row_width [expr {[macro_width $wgt] + $spacing + [macro_width $bits]}]
set x [expr {($core_x0 + $core_x1 - $row_width) / 2}]
put_macro $wgt $x $tier_y R0
put_macro $bits [expr {$x + [macro_width $wgt] + $spacing}] $tier_y R0
set middle_bottom [expr {$tier_y + max([macro_height $wgt], [macro_height $bits])}]

set middle [expr {$middle_top - $middle_bottom}]
puts [format "macros: middle band %.1f um high" $middle]
if {$middle < 100} {
  error [format "macros: the middle band is only %.1f um high" $middle]
}

# Rows stop a halo short of every macro. IHP has no tap cells, and the
# platform's tap script does no more than cut the rows.
cut_rows -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM)
