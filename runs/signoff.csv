name,figure,value
erne_l1d,bench_ack_writes_max,37
erne_l1d,bench_active_end_ns,1735
erne_l1d,bench_active_start_ns,441
erne_l1d,bench_config_latency_cycles,10
erne_l1d,bench_credit_loop_cycles,8
erne_l1d,bench_cycles,2135
erne_l1d,bench_fill_rate_pct,100
erne_l1d,bench_hit_latency_cycles,10
erne_l1d,bench_idle_end_ns,2135
erne_l1d,bench_idle_start_ns,1735
erne_l1d,bench_request_rate_pct,100
erne_l1d,bench_reset_fill_rate_pct,100
erne_l1d,bench_single_column_fill_rate_pct,37
erne_l1d,bench_store_rate_pct,40
erne_l1d,cell_area_um2,17831.8
erne_l1d,core_area_um2,95091.5
erne_l1d,die_area_um2,96470.6
erne_l1d,excepted_endpoints,232
erne_l1d,exceptions,18
erne_l1d,hold_slack_ns,-0.659427
erne_l1d,max_delays_ns,1
erne_l1d,period_ns,1
erne_l1d,power_mw,242.133
erne_l1d,setup_slack_ns,-0.251363
erne_l1d,synth_cells,94395
erne_l1d,timed_endpoints,87510
erne_l1d,wire_length_um,1.62771e+06
erne_l1d_part,bench_ack_writes_max,53
erne_l1d_part,bench_active_end_ns,1748
erne_l1d_part,bench_active_start_ns,446
erne_l1d_part,bench_config_latency_cycles,10
erne_l1d_part,bench_credit_loop_cycles,8
erne_l1d_part,bench_cycles,2148
erne_l1d_part,bench_fill_rate_pct,100
erne_l1d_part,bench_hit_latency_cycles,10
erne_l1d_part,bench_idle_end_ns,2148
erne_l1d_part,bench_idle_start_ns,1748
erne_l1d_part,bench_request_rate_pct,100
erne_l1d_part,bench_reset_fill_rate_pct,100
erne_l1d_part,bench_single_column_fill_rate_pct,37
erne_l1d_part,bench_store_rate_pct,40
erne_l1d_part,cell_area_um2,2487.63
erne_l1d_part,core_area_um2,13663.1
erne_l1d_part,die_area_um2,14178.9
erne_l1d_part,excepted_endpoints,0
erne_l1d_part,exceptions,2
erne_l1d_part,hold_slack_ns,0.002246
erne_l1d_part,period_ns,1
erne_l1d_part,power_mw,40.6716
erne_l1d_part,setup_slack_ns,0.040434
erne_l1d_part,synth_cells,15343
erne_l1d_part,timed_endpoints,12792
erne_l1d_part,wire_length_um,234741
