name,figure,value
brickwork_l1d,bench_acquire_cycles,137
brickwork_l1d,bench_hit_latency_cycles,8
brickwork_l1d,bench_load_hit_gbps,70.41
brickwork_l1d,bench_notice_forward_cycles,3
brickwork_l1d,bench_notice_visible_cycles,0
brickwork_l1d,cell_area_um2,9867.29
brickwork_l1d,core_area_um2,43653.3
brickwork_l1d,die_area_um2,45555.5
brickwork_l1d,excepted_endpoints,16
brickwork_l1d,exceptions,3
brickwork_l1d,hold_slack_ns,0.009707
brickwork_l1d,period_ns,0.909
brickwork_l1d,power_mw,157.821
brickwork_l1d,setup_slack_ns,0.089537
brickwork_l1d,synth_cells,46432
brickwork_l1d,timed_endpoints,64436
brickwork_l1d,wire_length_um,706638
brickwork_l1d_1200mhz,bench_acquire_cycles,137
brickwork_l1d_1200mhz,bench_hit_latency_cycles,8
brickwork_l1d_1200mhz,bench_load_hit_gbps,76.83
brickwork_l1d_1200mhz,bench_notice_forward_cycles,3
brickwork_l1d_1200mhz,bench_notice_visible_cycles,0
brickwork_l1d_1200mhz,cell_area_um2,9867.29
brickwork_l1d_1200mhz,core_area_um2,43653.3
brickwork_l1d_1200mhz,die_area_um2,45555.5
brickwork_l1d_1200mhz,excepted_endpoints,16
brickwork_l1d_1200mhz,exceptions,3
brickwork_l1d_1200mhz,hold_slack_ns,0.009707
brickwork_l1d_1200mhz,period_ns,0.833
brickwork_l1d_1200mhz,power_mw,172.451
brickwork_l1d_1200mhz,setup_slack_ns,0.013537
brickwork_l1d_1200mhz,synth_cells,46432
brickwork_l1d_1200mhz,timed_endpoints,64436
brickwork_l1d_1200mhz,wire_length_um,706638
