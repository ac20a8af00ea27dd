name,figure,value
lpm_slice-base,bench_latency,10
lpm_slice-base,bench_lost_slots,0
lpm_slice-base,bench_redirect_latency,19
lpm_slice-base,bench_window_end_ns,18932
lpm_slice-base,bench_window_start_ns,12829
lpm_slice-base,cell_area_um2,5075.84
lpm_slice-base,core_area_um2,81374.9
lpm_slice-base,die_area_um2,83981.6
lpm_slice-base,excepted_endpoints,10
lpm_slice-base,exceptions,8
lpm_slice-base,hold_slack_ns,0.005309
lpm_slice-base,max_delays_ns,1
lpm_slice-base,period_ns,1
lpm_slice-base,power_mw,77.1946
lpm_slice-base,setup_slack_ns,0.039383
lpm_slice-base,synth_cells,24972
lpm_slice-base,timed_endpoints,27219
lpm_slice-base,wire_length_um,444861
lpm_slice-strip,bench_latency,10
lpm_slice-strip,bench_lost_slots,0
lpm_slice-strip,bench_redirect_latency,19
lpm_slice-strip,bench_window_end_ns,18932
lpm_slice-strip,bench_window_start_ns,12829
lpm_slice-strip,cell_area_um2,5074.63
lpm_slice-strip,core_area_um2,72825.8
lpm_slice-strip,die_area_um2,75338
lpm_slice-strip,excepted_endpoints,10
lpm_slice-strip,exceptions,8
lpm_slice-strip,hold_slack_ns,0.00139
lpm_slice-strip,max_delays_ns,1
lpm_slice-strip,period_ns,1
lpm_slice-strip,power_mw,77.1991
lpm_slice-strip,setup_slack_ns,0.112526
lpm_slice-strip,synth_cells,24972
lpm_slice-strip,timed_endpoints,27219
lpm_slice-strip,wire_length_um,450897
