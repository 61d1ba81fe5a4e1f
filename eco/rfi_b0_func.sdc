# Functional mode of rfi_top, stepping B0
source [file join [file dirname [file normalize [info script]]] .. flow rfi_func.sdc]

# Hold uncertainty
# B0 carries 20 ps more hold uncertainty than A0 for the extended-temperature aging guard.
set_clock_uncertainty -hold 0.06 [get_clocks {clk pclk}]

# Design rules
# Data nets to 0.8 ns. The clock paths keep A0's 0.5 ns limit, which is tighter.
set_max_transition 0.8 [current_design]
