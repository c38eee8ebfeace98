name,figure,value
cfe_port,bench_out_words_per_kcycle,1000
cfe_port,bench_rx_dropped_frames,0
cfe_port,cell_area_um2,3188.51
cfe_port,core_area_um2,5687.37
cfe_port,die_area_um2,6030.29
cfe_port,excepted_endpoints,264
cfe_port,exceptions,17
cfe_port,hold_slack_ns,0.004042
cfe_port,max_delays_ns,14.141
cfe_port,period_ns,0.941
cfe_port,power_mw,3.68972
cfe_port,setup_slack_ns,0.062638
cfe_port,synth_cells,21682
cfe_port,timed_endpoints,16681
cfe_port,wire_length_um,138824
