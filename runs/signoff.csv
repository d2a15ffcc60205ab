name,figure,value
xbar_slice,bench_abort_offsets,1
xbar_slice,bench_contended_answer_cycles,59
xbar_slice,bench_group_gbps,136
xbar_slice,bench_held_waiting_packets,60
xbar_slice,bench_minshare_answer_cycles,134
xbar_slice,bench_mixed_gbps,544
xbar_slice,bench_random_gbps,347.6
xbar_slice,bench_read_gbps,544
xbar_slice,bench_read_latency_cycles,5
xbar_slice,bench_request_latency_cycles,8
xbar_slice,bench_reset_link_cycles,18
xbar_slice,bench_reset_mgt_ready_cycles,15
xbar_slice,bench_reset_ready_cycles,17
xbar_slice,bench_status_link_lag_cycles,4
xbar_slice,bench_throttle_share_pct,28.12
xbar_slice,bench_write_gbps,544
xbar_slice,cell_area_um2,12387
xbar_slice,core_area_um2,53569
xbar_slice,die_area_um2,55706.6
xbar_slice,excepted_endpoints,30
xbar_slice,exceptions,12
xbar_slice,hold_slack_ns,0.000363
xbar_slice,max_delays_ns,4.9412
xbar_slice,period_ns,0.9412
xbar_slice,power_mw,105.669
xbar_slice,setup_slack_ns,0.024855
xbar_slice,synth_cells,65067
xbar_slice,timed_endpoints,74866
xbar_slice,wire_length_um,1.1541e+06
