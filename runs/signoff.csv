name,figure,value
lpm_slice-base,bench_latency,10
lpm_slice-base,bench_lost_slots,0
lpm_slice-base,bench_redirect_latency,19
lpm_slice-base,bench_window_end_ns,20898
lpm_slice-base,bench_window_start_ns,14781
lpm_slice-base,cell_area_um2,5182.96
lpm_slice-base,core_area_um2,81408.6
lpm_slice-base,die_area_um2,84016
lpm_slice-base,excepted_endpoints,8
lpm_slice-base,exceptions,8
lpm_slice-base,hold_slack_ns,0.005585
lpm_slice-base,max_delays_ns,1
lpm_slice-base,period_ns,1
lpm_slice-base,power_mw,77.471
lpm_slice-base,setup_slack_ns,0.105115
lpm_slice-base,synth_cells,25071
lpm_slice-base,timed_endpoints,27312
lpm_slice-base,wire_length_um,453166
lpm_slice-strip,bench_latency,10
lpm_slice-strip,bench_lost_slots,0
lpm_slice-strip,bench_redirect_latency,19
lpm_slice-strip,bench_window_end_ns,20898
lpm_slice-strip,bench_window_start_ns,14781
lpm_slice-strip,cell_area_um2,5079.56
lpm_slice-strip,core_area_um2,72856
lpm_slice-strip,die_area_um2,75368.9
lpm_slice-strip,excepted_endpoints,8
lpm_slice-strip,exceptions,8
lpm_slice-strip,hold_slack_ns,0.004207
lpm_slice-strip,max_delays_ns,1
lpm_slice-strip,period_ns,1
lpm_slice-strip,power_mw,77.7847
lpm_slice-strip,setup_slack_ns,0.11376
lpm_slice-strip,synth_cells,25071
lpm_slice-strip,timed_endpoints,27312
lpm_slice-strip,wire_length_um,454464
