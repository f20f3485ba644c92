name,figure,value
bte,bench_line_rate_late_ack_pct,100
bte,bench_line_rate_pct,99.97
bte,bench_put_latency_cycles,7
bte,cell_area_um2,9467.61
bte,core_area_um2,37182.5
bte,die_area_um2,37330
bte,excepted_endpoints,32
bte,exceptions,3
bte,hold_slack_ns,-0.000143
bte,max_delays_ns,5.94118
bte,period_ns,0.941176
bte,power_mw,142.134
bte,setup_slack_ns,0.00784
bte,synth_cells,54015
bte,timed_endpoints,59195
bte,wire_length_um,593662
bte_fair,bench_get_line_rate_pct,99.9
bte_fair,bench_get_share_pct,29.35
bte_fair,bench_line_rate_late_ack_pct,100
bte_fair,bench_line_rate_pct,99.97
bte_fair,bench_put_latency_cycles,7
bte_fair,hold_slack_ns,-0.003324
bte_fair,period_ns,0.941176
bte_fair,power_mw,142.437
bte_fair,setup_slack_ns,-0.03781
