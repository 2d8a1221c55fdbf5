name,figure,value
kv_slice,bench_append_beats_permille,998
kv_slice,bench_cycles,7465
kv_slice,bench_decode_end_ns,8324
kv_slice,bench_decode_start_ns,5916
kv_slice,bench_full_load_end_ns,4685
kv_slice,bench_full_load_start_ns,1674
kv_slice,bench_gather_latency_cycles,5
kv_slice,bench_idle_end_ns,1524
kv_slice,bench_idle_start_ns,348
kv_slice,bench_prefill_beats_permille,997
kv_slice,bench_tail_stall_cycles_channel_major,440
kv_slice,bench_tail_stall_cycles_token_major,0
kv_slice,cell_area_um2,8811.22
kv_slice,core_area_um2,20173.8
kv_slice,die_area_um2,20813.8
kv_slice,excepted_endpoints,0
kv_slice,exceptions,1
kv_slice,hold_slack_ns,0.002411
kv_slice,period_ns,1.176
kv_slice,power_mw,36.1391
kv_slice,setup_slack_ns,0.014952
kv_slice,synth_cells,52852
kv_slice,timed_endpoints,48231
kv_slice,wire_length_um,386560
