name,figure,value
rfi,bench_excision_latency_cycles,1809
rfi,bench_fft_frame_cycles,2616
rfi,cell_area_um2,1.3423e+06
rfi,core_area_um2,3.60449e+06
rfi,die_area_um2,3.69038e+06
rfi,excepted_endpoints,5946
rfi,exceptions,20
rfi,hold_slack_ns,0.019599
rfi,max_delays_ns,68.695
rfi,period_ns,8.695
rfi,power_mw,58.1868
rfi,setup_slack_ns,0.167723
rfi,synth_cells,65755
rfi,timed_endpoints,46284
rfi,wire_length_um,3.76544e+06
rfi_b0,b0_edit_percent,0.297578
rfi_b0,bench_excision_latency_cycles,1809
rfi_b0,bench_fft_frame_cycles,2616
rfi_b0,cell_area_um2,1.34559e+06
rfi_b0,core_area_um2,3.60449e+06
rfi_b0,die_area_um2,3.69038e+06
rfi_b0,excepted_endpoints,5946
rfi_b0,exceptions,20
rfi_b0,hold_slack_ns,0.028533
rfi_b0,max_delays_ns,68.695
rfi_b0,period_ns,8.695
rfi_b0,power_mw,58.2208
rfi_b0,setup_slack_ns,0.163065
rfi_b0,synth_cells,65755
rfi_b0,timed_endpoints,46284
rfi_b0,wire_length_um,3.76484e+06
rfi_c0,bench_excision_latency_cycles,1809
rfi_c0,bench_fft_frame_cycles,2616
rfi_c0,c0_edit_percent,0.182008
rfi_c0,cell_area_um2,1.34669e+06
rfi_c0,core_area_um2,3.60449e+06
rfi_c0,die_area_um2,3.69038e+06
rfi_c0,excepted_endpoints,5632
rfi_c0,exceptions,20
rfi_c0,hold_slack_ns,0.028534
rfi_c0,max_delays_ns,68.695
rfi_c0,period_ns,8.695
rfi_c0,power_mw,58.2209
rfi_c0,setup_slack_ns,0.163066
rfi_c0,synth_cells,65823
rfi_c0,timed_endpoints,45970
rfi_c0,wire_length_um,3.76552e+06
