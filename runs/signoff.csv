name,figure,value
fbc,bench_busy_end_ns,9646.9
fbc,bench_busy_start_ns,5071.9
fbc,bench_decode_2to1_gpixel_s,4
fbc,bench_decode_flat_gpixel_s,4
fbc,bench_decode_gpixel_s,4
fbc,bench_decode_latency_cycles,10
fbc,bench_encode_2to1_gpixel_s,3.98
fbc,bench_encode_flat_gpixel_s,3.98
fbc,bench_encode_gpixel_s,3.667
fbc,bench_encode_random_gpixel_s,3.98
fbc,bench_encode_raw_gpixel_s,3.558
fbc,bench_idle_end_ns,19377.2
fbc,bench_idle_start_ns,16676.9
fbc,bench_pixel_wake_cycles,5
fbc,cell_area_um2,8067.03
fbc,core_area_um2,26537.9
fbc,die_area_um2,28001.1
fbc,excepted_endpoints,3824
fbc,exceptions,28
fbc,hold_slack_ns,0.010912
fbc,max_delays_ns,12.6835
fbc,period_ns,1
fbc,power_mw,44.9626
fbc,setup_slack_ns,0.105271
fbc,synth_cells,46488
fbc,timed_endpoints,39356
fbc,wire_length_um,487351
fbc_1100,bench_busy_end_ns,8826.9
fbc_1100,bench_busy_start_ns,4661.9
fbc_1100,bench_decode_2to1_gpixel_s,4.4
fbc_1100,bench_decode_flat_gpixel_s,4.4
fbc_1100,bench_decode_gpixel_s,4.4
fbc_1100,bench_decode_latency_cycles,10
fbc_1100,bench_encode_2to1_gpixel_s,4.378
fbc_1100,bench_encode_flat_gpixel_s,4.378
fbc_1100,bench_encode_gpixel_s,4.034
fbc_1100,bench_encode_random_gpixel_s,4.378
fbc_1100,bench_encode_raw_gpixel_s,3.914
fbc_1100,bench_idle_end_ns,18902.4
fbc_1100,bench_idle_start_ns,16151.9
fbc_1100,bench_pixel_wake_cycles,5
fbc_1100,cell_area_um2,8067.03
fbc_1100,core_area_um2,26537.9
fbc_1100,die_area_um2,28001.1
fbc_1100,excepted_endpoints,3824
fbc_1100,exceptions,28
fbc_1100,hold_slack_ns,0.010912
fbc_1100,max_delays_ns,12.5925
fbc_1100,period_ns,0.909
fbc_1100,power_mw,48.3484
fbc_1100,setup_slack_ns,0.014271
fbc_1100,synth_cells,46488
fbc_1100,timed_endpoints,39356
fbc_1100,wire_length_um,487351
