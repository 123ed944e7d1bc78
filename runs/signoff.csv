name,figure,value
brickwork_l1d,bench_acquire_cycles,137
brickwork_l1d,bench_hit_latency_cycles,8
brickwork_l1d,bench_load_hit_gbps,70.41
brickwork_l1d,bench_notice_forward_cycles,3
brickwork_l1d,bench_notice_visible_cycles,0
brickwork_l1d,cell_area_um2,9665.3
brickwork_l1d,core_area_um2,43653.3
brickwork_l1d,die_area_um2,45555.5
brickwork_l1d,excepted_endpoints,16
brickwork_l1d,exceptions,3
brickwork_l1d,hold_slack_ns,0.00604
brickwork_l1d,period_ns,0.909
brickwork_l1d,power_mw,157.692
brickwork_l1d,setup_slack_ns,0.048658
brickwork_l1d,synth_cells,46429
brickwork_l1d,timed_endpoints,64410
brickwork_l1d,wire_length_um,711757
