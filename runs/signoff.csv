name,figure,value
vgw_slice,bench_bytes_per_cycle,64
vgw_slice,bench_cycles_per_packet,2
vgw_slice,bench_latency_cycles,15
vgw_slice,bench_mbist_window_end_ns,11525.3
vgw_slice,bench_mbist_window_start_ns,11421.6
vgw_slice,bench_window_end_ns,10211.7
vgw_slice,bench_window_start_ns,9003.8
vgw_slice,cell_area_um2,13719.6
vgw_slice,core_area_um2,82529.8
vgw_slice,die_area_um2,83775.5
vgw_slice,excepted_endpoints,2784
vgw_slice,exceptions,58
vgw_slice,hold_slack_ns,0.008046
vgw_slice,max_delays_ns,0.943
vgw_slice,period_ns,0.943
vgw_slice,power_mw,82.4324
vgw_slice,setup_slack_ns,0.108091
vgw_slice,synth_cells,57994
vgw_slice,timed_endpoints,272179
vgw_slice,wire_length_um,886116
