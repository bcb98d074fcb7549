name,figure,value
mirissa_oqu,bench_cycles,8307
mirissa_oqu,bench_hazard_blocks_per_kcycle,1000
mirissa_oqu,bench_hazard_stalls,0
mirissa_oqu,bench_query_blocks_per_kcycle,1000
mirissa_oqu,bench_workload_blocks_per_kcycle,424
mirissa_oqu,bench_workload_end_ns,6909
mirissa_oqu,bench_workload_start_ns,537
mirissa_oqu,cell_area_um2,5689.41
mirissa_oqu,core_area_um2,12890.4
mirissa_oqu,die_area_um2,14203.3
mirissa_oqu,excepted_endpoints,340
mirissa_oqu,exceptions,7
mirissa_oqu,hold_slack_ns,0.002454
mirissa_oqu,max_delays_ns,0.943
mirissa_oqu,period_ns,0.943
mirissa_oqu,power_mw,81.7039
mirissa_oqu,setup_slack_ns,0.026665
mirissa_oqu,synth_cells,35889
mirissa_oqu,timed_endpoints,27356
mirissa_oqu,wire_length_um,247376
mirissa_oqu_compact,bench_cycles,8307
mirissa_oqu_compact,bench_hazard_blocks_per_kcycle,1000
mirissa_oqu_compact,bench_hazard_stalls,0
mirissa_oqu_compact,bench_query_blocks_per_kcycle,1000
mirissa_oqu_compact,bench_workload_blocks_per_kcycle,424
mirissa_oqu_compact,bench_workload_end_ns,6909
mirissa_oqu_compact,bench_workload_start_ns,537
mirissa_oqu_compact,cell_area_um2,5731.03
mirissa_oqu_compact,core_area_um2,11573.6
mirissa_oqu_compact,die_area_um2,12779.2
mirissa_oqu_compact,excepted_endpoints,340
mirissa_oqu_compact,exceptions,7
mirissa_oqu_compact,hold_slack_ns,0.004528
mirissa_oqu_compact,max_delays_ns,0.943
mirissa_oqu_compact,period_ns,0.943
mirissa_oqu_compact,power_mw,81.8742
mirissa_oqu_compact,setup_slack_ns,0.009945
mirissa_oqu_compact,synth_cells,35923
mirissa_oqu_compact,timed_endpoints,27356
mirissa_oqu_compact,wire_length_um,252866
mirissa_oqu_eco1,bench_cycles,8307
mirissa_oqu_eco1,bench_hazard_blocks_per_kcycle,1000
mirissa_oqu_eco1,bench_hazard_stalls,0
mirissa_oqu_eco1,bench_query_blocks_per_kcycle,1000
mirissa_oqu_eco1,bench_workload_blocks_per_kcycle,424
mirissa_oqu_eco1,bench_workload_end_ns,6909
mirissa_oqu_eco1,bench_workload_start_ns,537
mirissa_oqu_eco1,cell_area_um2,5698.48
mirissa_oqu_eco1,core_area_um2,12890.4
mirissa_oqu_eco1,die_area_um2,14203.3
mirissa_oqu_eco1,excepted_endpoints,340
mirissa_oqu_eco1,exceptions,7
mirissa_oqu_eco1,hold_slack_ns,0.003565
mirissa_oqu_eco1,max_delays_ns,0.943
mirissa_oqu_eco1,period_ns,0.943
mirissa_oqu_eco1,power_mw,81.7102
mirissa_oqu_eco1,setup_slack_ns,0.023326
mirissa_oqu_eco1,synth_cells,35923
mirissa_oqu_eco1,timed_endpoints,27356
mirissa_oqu_eco1,wire_length_um,249238
