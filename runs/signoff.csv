name,figure,value
zrb_slice,bench_idle_end_ns,2670.3
zrb_slice,bench_idle_start_ns,957.6
zrb_slice,bench_load_end_ns,1997.6
zrb_slice,bench_load_start_ns,855.6
zrb_slice,bench_readback_hit_latency_cycles,8
zrb_slice,bench_readback_quads_per_cycle,2
zrb_slice,bench_test_quads_per_cycle,8
zrb_slice,synth_cells,45647
