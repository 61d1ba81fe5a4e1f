# Functional mode of rfi_top
set clk_period 8.695
set pclk_period 20.0

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.04 [get_clocks clk]

# APB clock
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.26 [get_clocks pclk]
set_clock_uncertainty -hold 0.04 [get_clocks pclk]

# Test controls
# Func mode holds scan_en, test_mode and scan_in low. The implementation flow sets
# rfi_test_controls_free before reading this file and leaves them free, so
# that placement and repair also see the shift paths and the reset bypass.
if {![info exists ::rfi_test_controls_free]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  # The chip holds the scan inputs low outside test, and with scan_en low
  # no flop loads them.
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

# Port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Samples
set_input_delay {*}$core_edge -max 3.5 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {smp_valid smp_data[*]}]

# FFT bins in
set bins_in [get_ports {bin_in_valid bin_in_index[*] bin_in_re[*] bin_in_im[*]}]
set_input_delay {*}$core_edge -max 3.9 $bins_in
set_input_delay {*}$core_edge -min 0.0 $bins_in
set_output_delay {*}$core_edge -max 4.3 [get_ports bin_in_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports bin_in_ready]

# Corrected bins out
set bins_out [get_ports {bin_out_valid bin_out_index[*] bin_out_re[*] bin_out_im[*] bin_out_erasure}]
set_output_delay {*}$core_edge -max 4.3 $bins_out
set_output_delay {*}$core_edge -min 0.0 $bins_out
set_input_delay {*}$core_edge -max 3.9 [get_ports bin_out_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports bin_out_ready]

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_edge -max 9.0 $apb_in
set_input_delay {*}$apb_edge -min 0.0 $apb_in
set_output_delay {*}$apb_edge -max 9.0 $apb_out
set_output_delay {*}$apb_edge -min 0.0 $apb_out

# Scan ports
set_output_delay {*}$core_edge -max 4.3 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]
# In func mode scan_out shows the last flop of each chain, which nobody
# samples. The shift mode times these paths.
set_false_path -to [get_ports {scan_out[*]}]

# Resets
# Both resets are asynchronous and enter through reset synchronizers. A
# bound of one period of their own clock keeps the assertion, and the test
# bypass to every flop, within a cycle. Hold has no meaning for them.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# The clocks are asynchronous. Every crossing ends in a synchronizer or in a
# register loaded after a synchronized toggle, so we bound the data to the
# shorter period and drop hold between them.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Design rules
set_max_transition 1.2 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
