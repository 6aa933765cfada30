name,figure,value
erne_l1d_part,bench_ack_writes_max,37
erne_l1d_part,bench_active_end_ns,1735
erne_l1d_part,bench_active_start_ns,441
erne_l1d_part,bench_config_latency_cycles,10
erne_l1d_part,bench_credit_loop_cycles,8
erne_l1d_part,bench_cycles,2135
erne_l1d_part,bench_fill_rate_pct,100
erne_l1d_part,bench_hit_latency_cycles,10
erne_l1d_part,bench_idle_end_ns,2135
erne_l1d_part,bench_idle_start_ns,1735
erne_l1d_part,bench_request_rate_pct,100
erne_l1d_part,bench_reset_fill_rate_pct,100
erne_l1d_part,bench_single_column_fill_rate_pct,37
erne_l1d_part,bench_store_rate_pct,40
erne_l1d_part,cell_area_um2,2483.97
erne_l1d_part,core_area_um2,13663.1
erne_l1d_part,die_area_um2,14178.9
erne_l1d_part,excepted_endpoints,0
erne_l1d_part,exceptions,2
erne_l1d_part,hold_slack_ns,0.001527
erne_l1d_part,period_ns,1
erne_l1d_part,power_mw,40.7139
erne_l1d_part,setup_slack_ns,0.037138
erne_l1d_part,synth_cells,15343
erne_l1d_part,timed_endpoints,12792
erne_l1d_part,wire_length_um,231055
