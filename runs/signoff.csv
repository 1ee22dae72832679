name,figure,value
zrb_slice,bench_idle_end_ns,2702.3
zrb_slice,bench_idle_start_ns,989.6
zrb_slice,bench_load_end_ns,1987.4
zrb_slice,bench_load_start_ns,845.4
zrb_slice,bench_readback_hit_latency_cycles,9
zrb_slice,bench_readback_quads_per_cycle,2
zrb_slice,bench_test_quads_per_cycle,8
zrb_slice,cell_area_um2,10142.5
zrb_slice,core_area_um2,23165.8
zrb_slice,die_area_um2,23675
zrb_slice,excepted_endpoints,0
zrb_slice,exceptions,4
zrb_slice,hold_slack_ns,-0.001665
zrb_slice,period_ns,1.1428
zrb_slice,power_mw,68.8293
zrb_slice,setup_slack_ns,-0.137051
zrb_slice,synth_cells,50924
zrb_slice,timed_endpoints,49402
zrb_slice,wire_length_um,676914
zrb_top,bench_idle_end_ns,2702.3
zrb_top,bench_idle_start_ns,989.6
zrb_top,bench_load_end_ns,1987.4
zrb_top,bench_load_start_ns,845.4
zrb_top,bench_readback_hit_latency_cycles,9
zrb_top,bench_readback_quads_per_cycle,2
zrb_top,bench_test_quads_per_cycle,8
zrb_top,cell_area_um2,5478.14
zrb_top,core_area_um2,265957
zrb_top,die_area_um2,266508
zrb_top,excepted_endpoints,924
zrb_top,exceptions,16
zrb_top,hold_slack_ns,-0.009786
zrb_top,max_delays_ns,11.1428
zrb_top,period_ns,1.1428
zrb_top,power_mw,559.979
zrb_top,setup_slack_ns,-0.1374
zrb_top,synth_cells,22249
zrb_top,timed_endpoints,35240
zrb_top,wire_length_um,1.78133e+06
