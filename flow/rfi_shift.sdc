# Scan shift mode of rfi_top: both clocks at 25 MHz, in phase
set shift_period 40.0

# Clocks
create_clock -name clk -period $shift_period -waveform {0 20} [get_ports clk]
create_clock -name pclk -period $shift_period -waveform {0 20} [get_ports pclk]
set_clock_uncertainty -setup 0.26 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.04 [get_clocks {clk pclk}]

# Test controls
# Shift mode holds scan_en and test_mode high: every flop shifts, and both
# reset synchronizers pass the port resets straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Scan ports
set_input_delay {*}$core_edge -max 10.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core_edge -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# Nothing launches into or samples the functional ports while the chains
# shift. We bound them to one period so that every path stays timed, and
# drop hold from the inputs, which the tester holds still.
set functional_in [get_ports {smp_valid smp_data[*] bin_in_valid bin_in_index[*] bin_in_re[*] bin_in_im[*] bin_out_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set functional_out [get_ports {bin_in_ready bin_out_valid bin_out_index[*] bin_out_re[*] bin_out_im[*] bin_out_erasure apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_max_delay -from $functional_in $shift_period
set_false_path -hold -from $functional_in
set_max_delay -to $functional_out $shift_period

# Resets
# In test mode the port resets drive every flop directly. The tester holds
# them still while it shifts, so we bound them to one period and drop hold.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $shift_period
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings into D pins
set core_data_pins {}
foreach pin [all_registers -clock clk -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend core_data_pins $pin
  }
}
# In shift every scan flop loads SCD, so nothing that reaches a D pin is
# stored. IHP's Liberty puts no SCE condition on the D pin's hold check, and
# clk reaches its registers about 1.4 ns after pclk, so the paths from pclk
# into D pins of clk registers would read as hold misses. They are dropped
# from hold here. The lockup latch and every SCD pin keep their checks.
set_false_path -hold -from [get_clocks pclk] -to $core_data_pins

# Design rules
set_max_transition 1.2 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
