name,figure,value
acl_bank,bench_lookups_per_cycle,1
acl_bank,bench_result_latency_cycles,10
acl_bank,bench_workload_cycles,12878
acl_bank,bench_workload_end_ns,35153
acl_bank,bench_workload_start_ns,23034
acl_bank,cell_area_um2,1600.72
acl_bank,core_area_um2,20024.7
acl_bank,die_area_um2,20129.3
acl_bank,excepted_endpoints,4
acl_bank,exceptions,5
acl_bank,hold_slack_ns,0.010645
acl_bank,period_ns,0.941
acl_bank,power_mw,68.7223
acl_bank,setup_slack_ns,0.091443
acl_bank,synth_cells,8530
acl_bank,timed_endpoints,8282
acl_bank,wire_length_um,191145
