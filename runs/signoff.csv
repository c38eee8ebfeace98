name,figure,value
cfe_port,bench_out_words_per_kcycle,1000
cfe_port,bench_rx_dropped_frames,0
cfe_port,cell_area_um2,3204.44
cfe_port,core_area_um2,5594.64
cfe_port,die_area_um2,5934.06
cfe_port,excepted_endpoints,264
cfe_port,exceptions,17
cfe_port,hold_slack_ns,0.000554
cfe_port,max_delays_ns,14.141
cfe_port,period_ns,0.941
cfe_port,power_mw,3.82136
cfe_port,setup_slack_ns,0.069943
cfe_port,synth_cells,21692
cfe_port,timed_endpoints,16681
cfe_port,wire_length_um,143271
cfe_top,bench_out_words_per_kcycle,1000
cfe_top,bench_rx_dropped_frames,0
cfe_top,cell_area_um2,9458.85
cfe_top,core_area_um2,52633.8
cfe_top,die_area_um2,53642.7
cfe_top,excepted_endpoints,8288
cfe_top,exceptions,21
cfe_top,hold_slack_ns,0.008671
cfe_top,max_delays_ns,16.641
cfe_top,period_ns,0.941
cfe_top,power_mw,52.2251
cfe_top,setup_slack_ns,0.007022
cfe_top,synth_cells,50907
cfe_top,timed_endpoints,50302
cfe_top,wire_length_um,598336
