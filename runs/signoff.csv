name,figure,value
bte,bench_line_rate_late_ack_pct,100
bte,bench_line_rate_pct,99.97
bte,bench_put_latency_cycles,7
bte,cell_area_um2,9862.48
bte,core_area_um2,37182.5
bte,die_area_um2,37330
bte,excepted_endpoints,32
bte,exceptions,3
bte,hold_slack_ns,0.007866
bte,max_delays_ns,5.94118
bte,period_ns,0.941176
bte,power_mw,141.557
bte,setup_slack_ns,0.012603
bte,synth_cells,54856
bte,timed_endpoints,59200
bte,wire_length_um,638798
bte_fair,bench_get_line_rate_pct,99.9
bte_fair,bench_get_share_pct,29.35
bte_fair,bench_line_rate_late_ack_pct,100
bte_fair,bench_line_rate_pct,99.97
bte_fair,bench_put_latency_cycles,7
bte_fair,cell_area_um2,9864.78
bte_fair,core_area_um2,37182.5
bte_fair,die_area_um2,37330
bte_fair,excepted_endpoints,32
bte_fair,exceptions,3
bte_fair,hold_slack_ns,0.007976
bte_fair,max_delays_ns,5.94118
bte_fair,period_ns,0.941176
bte_fair,power_mw,141.564
bte_fair,setup_slack_ns,0.011677
bte_fair,synth_cells,54727
bte_fair,timed_endpoints,59210
bte_fair,wire_length_um,639592
bte_huge,bench_line_rate_late_ack_pct,100
bte_huge,bench_line_rate_pct,99.97
bte_huge,bench_put_latency_cycles,7
bte_huge,cell_area_um2,9873.65
bte_huge,core_area_um2,37182.5
bte_huge,die_area_um2,37330
bte_huge,excepted_endpoints,32
bte_huge,exceptions,3
bte_huge,hold_slack_ns,0.00715
bte_huge,max_delays_ns,5.94118
bte_huge,period_ns,0.941176
bte_huge,power_mw,141.535
bte_huge,setup_slack_ns,0.010473
bte_huge,synth_cells,54607
bte_huge,timed_endpoints,59240
bte_huge,wire_length_um,641623
