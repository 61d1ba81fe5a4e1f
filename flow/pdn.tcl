# Power grid: Metal1 rails, TopMetal1 straps as the block's supply pins, and
# Metal5 straps over the macros crossing their Metal4 supply pins. Nothing
# is drawn on TopMetal2, which belongs to the chip.

# Supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macros
# Metal5 straps start 14 um into each macro and repeat every 40 um, so that
# in either orientation one VDD strap crosses the short VDD! pins at the
# pin edge and the others cross VDDARRAY!.
define_pdn_grid -name sram -macro -cells $::env(MACROS) -halo $::env(MACRO_HALO_UM) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 6.0 -pitch 40.0 -offset 14.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
