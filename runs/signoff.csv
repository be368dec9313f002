name,figure,value
fbc,bench_busy_end_ns,9654.4
fbc,bench_busy_start_ns,5074.4
fbc,bench_decode_2to1_gpixel_s,4
fbc,bench_decode_flat_gpixel_s,4
fbc,bench_decode_gpixel_s,4
fbc,bench_decode_latency_cycles,11
fbc,bench_encode_2to1_gpixel_s,3.98
fbc,bench_encode_flat_gpixel_s,3.98
fbc,bench_encode_gpixel_s,3.667
fbc,bench_encode_random_gpixel_s,3.98
fbc,bench_encode_raw_gpixel_s,3.558
fbc,bench_idle_end_ns,19387.2
fbc,bench_idle_start_ns,16689.4
fbc,bench_pixel_wake_cycles,5
fbc,cell_area_um2,8085.63
fbc,core_area_um2,26537.9
fbc,die_area_um2,28001.1
fbc,excepted_endpoints,3822
fbc,exceptions,26
fbc,hold_slack_ns,0.012182
fbc,max_delays_ns,12.6835
fbc,period_ns,1
fbc,power_mw,45.2705
fbc,setup_slack_ns,0.008897
fbc,synth_cells,46605
fbc,timed_endpoints,39356
fbc,wire_length_um,532388
fbc_hold_recovery,bench_busy_end_ns,9654.4
fbc_hold_recovery,bench_busy_start_ns,5074.4
fbc_hold_recovery,bench_decode_2to1_gpixel_s,4
fbc_hold_recovery,bench_decode_flat_gpixel_s,4
fbc_hold_recovery,bench_decode_gpixel_s,4
fbc_hold_recovery,bench_decode_latency_cycles,11
fbc_hold_recovery,bench_encode_2to1_gpixel_s,3.98
fbc_hold_recovery,bench_encode_flat_gpixel_s,3.98
fbc_hold_recovery,bench_encode_gpixel_s,3.667
fbc_hold_recovery,bench_encode_random_gpixel_s,3.98
fbc_hold_recovery,bench_encode_raw_gpixel_s,3.558
fbc_hold_recovery,bench_idle_end_ns,19387.2
fbc_hold_recovery,bench_idle_start_ns,16689.4
fbc_hold_recovery,bench_pixel_wake_cycles,5
fbc_hold_recovery,cell_area_um2,7932.96
fbc_hold_recovery,core_area_um2,26537.9
fbc_hold_recovery,die_area_um2,28001.1
fbc_hold_recovery,excepted_endpoints,3822
fbc_hold_recovery,exceptions,26
fbc_hold_recovery,hold_slack_ns,0.010021
fbc_hold_recovery,max_delays_ns,12.6835
fbc_hold_recovery,period_ns,1
fbc_hold_recovery,power_mw,45.0438
fbc_hold_recovery,setup_slack_ns,0.010105
fbc_hold_recovery,synth_cells,55435
fbc_hold_recovery,timed_endpoints,39356
fbc_hold_recovery,wire_length_um,530848
fbc_vt_swap,bench_busy_end_ns,9654.4
fbc_vt_swap,bench_busy_start_ns,5074.4
fbc_vt_swap,bench_decode_2to1_gpixel_s,4
fbc_vt_swap,bench_decode_flat_gpixel_s,4
fbc_vt_swap,bench_decode_gpixel_s,4
fbc_vt_swap,bench_decode_latency_cycles,11
fbc_vt_swap,bench_encode_2to1_gpixel_s,3.98
fbc_vt_swap,bench_encode_flat_gpixel_s,3.98
fbc_vt_swap,bench_encode_gpixel_s,3.667
fbc_vt_swap,bench_encode_random_gpixel_s,3.98
fbc_vt_swap,bench_encode_raw_gpixel_s,3.558
fbc_vt_swap,bench_idle_end_ns,19387.2
fbc_vt_swap,bench_idle_start_ns,16689.4
fbc_vt_swap,bench_pixel_wake_cycles,5
fbc_vt_swap,cell_area_um2,8085.63
fbc_vt_swap,core_area_um2,26537.9
fbc_vt_swap,die_area_um2,28001.1
fbc_vt_swap,excepted_endpoints,3822
fbc_vt_swap,exceptions,26
fbc_vt_swap,hold_slack_ns,0.01215
fbc_vt_swap,max_delays_ns,12.6835
fbc_vt_swap,period_ns,1
fbc_vt_swap,power_mw,45.1283
fbc_vt_swap,setup_slack_ns,0.009176
fbc_vt_swap,synth_cells,46605
fbc_vt_swap,timed_endpoints,39356
fbc_vt_swap,wire_length_um,532388
