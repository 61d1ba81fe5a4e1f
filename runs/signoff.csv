name,figure,value
rfi,bench_excision_latency_cycles,1809
rfi,bench_fft_frame_cycles,2616
rfi,cell_area_um2,1.33902e+06
rfi,core_area_um2,3.60449e+06
rfi,die_area_um2,3.69038e+06
rfi,excepted_endpoints,5966
rfi,exceptions,20
rfi,hold_slack_ns,0.014392
rfi,max_delays_ns,68.695
rfi,period_ns,8.695
rfi,power_mw,58.8647
rfi,setup_slack_ns,0.299883
rfi,synth_cells,65612
rfi,timed_endpoints,46089
rfi,wire_length_um,3.7669e+06
