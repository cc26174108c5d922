name,figure,value
enc_slice,bench_cycles,44725
enc_slice,bench_output_gbps,680.1
enc_slice,bench_parity_latency_cycles,10
enc_slice,cell_area_um2,3802.33
enc_slice,core_area_um2,7606.01
enc_slice,die_area_um2,7745.57
enc_slice,excepted_endpoints,0
enc_slice,exceptions,1
enc_slice,hold_slack_ns,0.007261
enc_slice,period_ns,0.941
enc_slice,power_mw,11.978
enc_slice,setup_slack_ns,0.008822
enc_slice,synth_cells,24660
enc_slice,timed_endpoints,11554
enc_slice,wire_length_um,224868
enc_term,bench_cycles,44725
enc_term,bench_output_gbps,680.1
enc_term,bench_parity_latency_cycles,10
enc_term,cell_area_um2,1625.89
enc_term,core_area_um2,19036.6
enc_term,die_area_um2,19116.6
enc_term,excepted_endpoints,0
enc_term,exceptions,1
enc_term,hold_slack_ns,0.005011
enc_term,period_ns,0.941
enc_term,power_mw,31.0789
enc_term,setup_slack_ns,0.014656
enc_term,synth_cells,8448
enc_term,timed_endpoints,10642
enc_term,wire_length_um,150996
enc_top,bench_cycles,44725
enc_top,bench_output_gbps,680.1
enc_top,bench_parity_latency_cycles,10
enc_top,cell_area_um2,5073.97
enc_top,core_area_um2,114452
enc_top,die_area_um2,114711
enc_top,excepted_endpoints,1324
enc_top,exceptions,9
enc_top,hold_slack_ns,0.001033
enc_top,max_delays_ns,0.941
enc_top,period_ns,0.941
enc_top,power_mw,249.943
enc_top,setup_slack_ns,-0.051206
enc_top,synth_cells,17700
enc_top,timed_endpoints,47378
enc_top,wire_length_um,1.28686e+06
