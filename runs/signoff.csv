name,figure,value
lpm_slice-1.1-base,bench_latency,10
lpm_slice-1.1-base,bench_lost_slots,0
lpm_slice-1.1-base,bench_redirect_latency,19
lpm_slice-1.1-base,bench_window_end_ns,20898
lpm_slice-1.1-base,bench_window_start_ns,14781
lpm_slice-1.1-base,cell_area_um2,5217.07
lpm_slice-1.1-base,core_area_um2,81408.6
lpm_slice-1.1-base,die_area_um2,84016
lpm_slice-1.1-base,excepted_endpoints,8
lpm_slice-1.1-base,exceptions,8
lpm_slice-1.1-base,hold_slack_ns,0.010696
lpm_slice-1.1-base,max_delays_ns,1
lpm_slice-1.1-base,period_ns,1
lpm_slice-1.1-base,power_mw,77.875
lpm_slice-1.1-base,setup_slack_ns,0.09124
lpm_slice-1.1-base,synth_cells,25028
lpm_slice-1.1-base,timed_endpoints,27428
lpm_slice-1.1-base,wire_length_um,453245
lpm_slice-1.1-strip,bench_latency,10
lpm_slice-1.1-strip,bench_lost_slots,0
lpm_slice-1.1-strip,bench_redirect_latency,19
lpm_slice-1.1-strip,bench_window_end_ns,20898
lpm_slice-1.1-strip,bench_window_start_ns,14781
lpm_slice-1.1-strip,cell_area_um2,5145.7
lpm_slice-1.1-strip,core_area_um2,72856
lpm_slice-1.1-strip,die_area_um2,75368.9
lpm_slice-1.1-strip,excepted_endpoints,8
lpm_slice-1.1-strip,exceptions,8
lpm_slice-1.1-strip,hold_slack_ns,0.010533
lpm_slice-1.1-strip,max_delays_ns,1
lpm_slice-1.1-strip,period_ns,1
lpm_slice-1.1-strip,power_mw,77.6802
lpm_slice-1.1-strip,setup_slack_ns,0.10924
lpm_slice-1.1-strip,synth_cells,25028
lpm_slice-1.1-strip,timed_endpoints,27428
lpm_slice-1.1-strip,wire_length_um,445528
lpm_slice-1.2-base,bench_latency,10
lpm_slice-1.2-base,bench_lost_slots,0
lpm_slice-1.2-base,bench_redirect_latency,19
lpm_slice-1.2-base,bench_window_end_ns,20898
lpm_slice-1.2-base,bench_window_start_ns,14781
lpm_slice-1.2-base,cell_area_um2,5217.07
lpm_slice-1.2-base,core_area_um2,81408.6
lpm_slice-1.2-base,die_area_um2,84016
lpm_slice-1.2-base,excepted_endpoints,8
lpm_slice-1.2-base,exceptions,8
lpm_slice-1.2-base,hold_slack_ns,0.010696
lpm_slice-1.2-base,max_delays_ns,1
lpm_slice-1.2-base,period_ns,1
lpm_slice-1.2-base,power_mw,77.8848
lpm_slice-1.2-base,setup_slack_ns,0.051981
lpm_slice-1.2-base,synth_cells,25080
lpm_slice-1.2-base,timed_endpoints,27428
lpm_slice-1.2-base,wire_length_um,453885
lpm_slice-1.2-strip,bench_latency,10
lpm_slice-1.2-strip,bench_lost_slots,0
lpm_slice-1.2-strip,bench_redirect_latency,19
lpm_slice-1.2-strip,bench_window_end_ns,20898
lpm_slice-1.2-strip,bench_window_start_ns,14781
lpm_slice-1.2-strip,cell_area_um2,5145.7
lpm_slice-1.2-strip,core_area_um2,72856
lpm_slice-1.2-strip,die_area_um2,75368.9
lpm_slice-1.2-strip,excepted_endpoints,8
lpm_slice-1.2-strip,exceptions,8
lpm_slice-1.2-strip,hold_slack_ns,0.010285
lpm_slice-1.2-strip,max_delays_ns,1
lpm_slice-1.2-strip,period_ns,1
lpm_slice-1.2-strip,power_mw,77.6906
lpm_slice-1.2-strip,setup_slack_ns,0.074012
lpm_slice-1.2-strip,synth_cells,25080
lpm_slice-1.2-strip,timed_endpoints,27428
lpm_slice-1.2-strip,wire_length_um,446129
lpm_slice-base,bench_latency,10
lpm_slice-base,bench_lost_slots,0
lpm_slice-base,bench_redirect_latency,19
lpm_slice-base,bench_window_end_ns,20898
lpm_slice-base,bench_window_start_ns,14781
lpm_slice-base,cell_area_um2,5188.93
lpm_slice-base,core_area_um2,81408.6
lpm_slice-base,die_area_um2,84016
lpm_slice-base,excepted_endpoints,8
lpm_slice-base,exceptions,8
lpm_slice-base,hold_slack_ns,0.010697
lpm_slice-base,max_delays_ns,1
lpm_slice-base,period_ns,1
lpm_slice-base,power_mw,77.795
lpm_slice-base,setup_slack_ns,0.091284
lpm_slice-base,synth_cells,25071
lpm_slice-base,timed_endpoints,27312
lpm_slice-base,wire_length_um,450195
lpm_slice-strip,bench_latency,10
lpm_slice-strip,bench_lost_slots,0
lpm_slice-strip,bench_redirect_latency,19
lpm_slice-strip,bench_window_end_ns,20898
lpm_slice-strip,bench_window_start_ns,14781
lpm_slice-strip,cell_area_um2,5116.3
lpm_slice-strip,core_area_um2,72856
lpm_slice-strip,die_area_um2,75368.9
lpm_slice-strip,excepted_endpoints,8
lpm_slice-strip,exceptions,8
lpm_slice-strip,hold_slack_ns,0.010523
lpm_slice-strip,max_delays_ns,1
lpm_slice-strip,period_ns,1
lpm_slice-strip,power_mw,77.5889
lpm_slice-strip,setup_slack_ns,0.107598
lpm_slice-strip,synth_cells,25071
lpm_slice-strip,timed_endpoints,27312
lpm_slice-strip,wire_length_um,442288
lpm_slice_1250-base,bench_latency,10
lpm_slice_1250-base,bench_lost_slots,0
lpm_slice_1250-base,bench_redirect_latency,19
lpm_slice_1250-base,bench_window_end_ns,16718
lpm_slice_1250-base,bench_window_start_ns,11824
lpm_slice_1250-base,cell_area_um2,5237.79
lpm_slice_1250-base,core_area_um2,81408.6
lpm_slice_1250-base,die_area_um2,84016
lpm_slice_1250-base,excepted_endpoints,8
lpm_slice_1250-base,exceptions,8
lpm_slice_1250-base,hold_slack_ns,0.011622
lpm_slice_1250-base,max_delays_ns,0.8
lpm_slice_1250-base,period_ns,0.8
lpm_slice_1250-base,power_mw,96.557
lpm_slice_1250-base,setup_slack_ns,0.020158
lpm_slice_1250-base,synth_cells,26594
lpm_slice_1250-base,timed_endpoints,27430
lpm_slice_1250-base,wire_length_um,456066
lpm_slice_1250-strip,bench_latency,10
lpm_slice_1250-strip,bench_lost_slots,0
lpm_slice_1250-strip,bench_redirect_latency,19
lpm_slice_1250-strip,bench_window_end_ns,16718
lpm_slice_1250-strip,bench_window_start_ns,11824
lpm_slice_1250-strip,cell_area_um2,5400.52
lpm_slice_1250-strip,core_area_um2,72856
lpm_slice_1250-strip,die_area_um2,75368.9
lpm_slice_1250-strip,excepted_endpoints,8
lpm_slice_1250-strip,exceptions,8
lpm_slice_1250-strip,hold_slack_ns,0.011803
lpm_slice_1250-strip,max_delays_ns,0.8
lpm_slice_1250-strip,period_ns,0.8
lpm_slice_1250-strip,power_mw,97.0514
lpm_slice_1250-strip,setup_slack_ns,0.01651
lpm_slice_1250-strip,synth_cells,26594
lpm_slice_1250-strip,timed_endpoints,27430
lpm_slice_1250-strip,wire_length_um,463798
lpm_slice_16k,bench_latency,10
lpm_slice_16k,bench_lost_slots,0
lpm_slice_16k,bench_redirect_latency,19
lpm_slice_16k,bench_window_end_ns,26404
lpm_slice_16k,bench_window_start_ns,20371
lpm_slice_16k,cell_area_um2,6023.71
lpm_slice_16k,core_area_um2,124373
lpm_slice_16k,die_area_um2,127623
lpm_slice_16k,excepted_endpoints,8
lpm_slice_16k,exceptions,8
lpm_slice_16k,hold_slack_ns,0.006643
lpm_slice_16k,max_delays_ns,1
lpm_slice_16k,period_ns,1
lpm_slice_16k,power_mw,117.453
lpm_slice_16k,setup_slack_ns,0.107173
lpm_slice_16k,synth_cells,28162
lpm_slice_16k,timed_endpoints,30104
lpm_slice_16k,wire_length_um,845521
