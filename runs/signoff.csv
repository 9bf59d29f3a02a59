name,figure,value
knysna_rp-base,bench_cycles,73838
knysna_rp-base,bench_float_bytes_per_cycle,15.721
knysna_rp-base,bench_float_list_bytes_per_cycle,16
knysna_rp-base,bench_int64_values_per_lane_cycle,1
knysna_rp-base,bench_stream_end_ns,69339
knysna_rp-base,bench_stream_start_ns,9400
knysna_rp-base,cell_area_um2,12446.1
knysna_rp-base,core_area_um2,72669.6
knysna_rp-base,die_area_um2,75163.4
knysna_rp-base,excepted_endpoints,282
knysna_rp-base,exceptions,13
knysna_rp-base,hold_slack_ns,0.005178
knysna_rp-base,max_delays_ns,10.9411
knysna_rp-base,period_ns,0.9411
knysna_rp-base,power_mw,103.761
knysna_rp-base,setup_slack_ns,0.003326
knysna_rp-base,synth_cells,78695
knysna_rp-base,timed_endpoints,53320
knysna_rp-base,wire_length_um,795326
knysna_rp-eco1,bench_cycles,73838
knysna_rp-eco1,bench_float_bytes_per_cycle,15.721
knysna_rp-eco1,bench_float_list_bytes_per_cycle,16
knysna_rp-eco1,bench_int64_values_per_lane_cycle,1
knysna_rp-eco1,bench_stream_end_ns,69339
knysna_rp-eco1,bench_stream_start_ns,9400
knysna_rp-eco1,cell_area_um2,12560.3
knysna_rp-eco1,core_area_um2,72669.6
knysna_rp-eco1,die_area_um2,75163.4
knysna_rp-eco1,excepted_endpoints,282
knysna_rp-eco1,exceptions,13
knysna_rp-eco1,hold_slack_ns,0.00533
knysna_rp-eco1,max_delays_ns,10.9411
knysna_rp-eco1,moved_pct,0.040384
knysna_rp-eco1,period_ns,0.9411
knysna_rp-eco1,power_mw,104.316
knysna_rp-eco1,setup_slack_ns,0.006946
knysna_rp-eco1,synth_cells,78867
knysna_rp-eco1,timed_endpoints,53368
knysna_rp-eco1,wire_length_um,820204
knysna_rp-eco2,bench_cycles,73898
knysna_rp-eco2,bench_float_bytes_per_cycle,15.721
knysna_rp-eco2,bench_float_list_bytes_per_cycle,16
knysna_rp-eco2,bench_int64_values_per_lane_cycle,1
knysna_rp-eco2,bench_stream_end_ns,69339
knysna_rp-eco2,bench_stream_start_ns,9400
knysna_rp-eco2,cell_area_um2,12604.8
knysna_rp-eco2,core_area_um2,72669.6
knysna_rp-eco2,die_area_um2,75163.4
knysna_rp-eco2,excepted_endpoints,282
knysna_rp-eco2,exceptions,13
knysna_rp-eco2,hold_slack_ns,0.005256
knysna_rp-eco2,max_delays_ns,10.9411
knysna_rp-eco2,moved_pct,0.0103369
knysna_rp-eco2,period_ns,0.9411
knysna_rp-eco2,power_mw,104.434
knysna_rp-eco2,setup_slack_ns,0.005675
knysna_rp-eco2,synth_cells,78838
knysna_rp-eco2,timed_endpoints,53440
knysna_rp-eco2,wire_length_um,829968
