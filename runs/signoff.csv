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
