name,figure,value
acl_bank,bench_lookups_per_cycle,1
acl_bank,bench_result_latency_cycles,10
acl_bank,bench_workload_cycles,12809
acl_bank,bench_workload_end_ns,35103
acl_bank,bench_workload_start_ns,23049
acl_bank,cell_area_um2,1627.57
acl_bank,core_area_um2,17716.5
acl_bank,die_area_um2,17814.7
acl_bank,excepted_endpoints,4
acl_bank,exceptions,5
acl_bank,hold_slack_ns,0.016121
acl_bank,period_ns,0.941
acl_bank,power_mw,72.2985
acl_bank,setup_slack_ns,0.056553
acl_bank,synth_cells,9111
acl_bank,timed_endpoints,8286
acl_bank,wire_length_um,180503
acl_bank_1200,bench_lookups_per_cycle,1
acl_bank_1200,bench_result_latency_cycles,10
acl_bank_1200,bench_workload_cycles,12830
acl_bank_1200,bench_workload_end_ns,33696
acl_bank_1200,bench_workload_start_ns,23009
acl_bank_1200,cell_area_um2,1627.57
acl_bank_1200,core_area_um2,17716.5
acl_bank_1200,die_area_um2,17814.7
acl_bank_1200,excepted_endpoints,4
acl_bank_1200,exceptions,5
acl_bank_1200,hold_slack_ns,0.016121
acl_bank_1200,period_ns,0.833
acl_bank_1200,power_mw,81.5052
acl_bank_1200,setup_slack_ns,0.018753
acl_bank_1200,synth_cells,9111
acl_bank_1200,timed_endpoints,8286
acl_bank_1200,wire_length_um,180503
acl_bank_eco,bench_lookups_per_cycle,1
acl_bank_eco,bench_result_latency_cycles,10
acl_bank_eco,bench_workload_cycles,12809
acl_bank_eco,bench_workload_end_ns,35103
acl_bank_eco,bench_workload_start_ns,23049
acl_bank_eco,cell_area_um2,1639.26
acl_bank_eco,core_area_um2,17716.5
acl_bank_eco,die_area_um2,17814.7
acl_bank_eco,excepted_endpoints,4
acl_bank_eco,exceptions,5
acl_bank_eco,hold_slack_ns,0.011972
acl_bank_eco,period_ns,0.941
acl_bank_eco,power_mw,70.2329
acl_bank_eco,setup_slack_ns,0.042968
acl_bank_eco,synth_cells,8393
acl_bank_eco,timed_endpoints,8284
acl_bank_eco,wire_length_um,182593
bodrog_acl,bench_lookups_per_cycle,1
bodrog_acl,bench_result_latency_cycles,10
bodrog_acl,bench_workload_cycles,12809
bodrog_acl,bench_workload_end_ns,35103
bodrog_acl,bench_workload_start_ns,23049
bodrog_acl,cell_area_um2,4684.71
bodrog_acl,core_area_um2,211044
bodrog_acl,die_area_um2,211044
bodrog_acl,excepted_endpoints,2710
bodrog_acl,exceptions,17
bodrog_acl,hold_slack_ns,0.006797
bodrog_acl,max_delays_ns,10.941
bodrog_acl,multicycles,3
bodrog_acl,period_ns,0.941
bodrog_acl,power_mw,599.838
bodrog_acl,setup_slack_ns,0.135285
bodrog_acl,synth_cells,16435
bodrog_acl,timed_endpoints,28449
bodrog_acl,wire_length_um,1.03112e+06
bodrog_acl_1200,bench_lookups_per_cycle,1
bodrog_acl_1200,bench_result_latency_cycles,10
bodrog_acl_1200,bench_workload_cycles,12830
bodrog_acl_1200,bench_workload_end_ns,33696
bodrog_acl_1200,bench_workload_start_ns,23009
bodrog_acl_1200,cell_area_um2,4684.71
bodrog_acl_1200,core_area_um2,211044
bodrog_acl_1200,die_area_um2,211044
bodrog_acl_1200,excepted_endpoints,2710
bodrog_acl_1200,exceptions,17
bodrog_acl_1200,hold_slack_ns,0.006797
bodrog_acl_1200,max_delays_ns,10.833
bodrog_acl_1200,multicycles,3
bodrog_acl_1200,period_ns,0.833
bodrog_acl_1200,power_mw,676.199
bodrog_acl_1200,setup_slack_ns,0.027285
bodrog_acl_1200,synth_cells,16435
bodrog_acl_1200,timed_endpoints,28449
bodrog_acl_1200,wire_length_um,1.03112e+06
bodrog_acl_eco,bench_lookups_per_cycle,1
bodrog_acl_eco,bench_result_latency_cycles,10
bodrog_acl_eco,bench_workload_cycles,12809
bodrog_acl_eco,bench_workload_end_ns,35103
bodrog_acl_eco,bench_workload_start_ns,23049
bodrog_acl_eco,cell_area_um2,4794.49
bodrog_acl_eco,core_area_um2,211044
bodrog_acl_eco,die_area_um2,211044
bodrog_acl_eco,excepted_endpoints,2710
bodrog_acl_eco,exceptions,17
bodrog_acl_eco,hold_slack_ns,0.00877
bodrog_acl_eco,max_delays_ns,10.941
bodrog_acl_eco,multicycles,3
bodrog_acl_eco,period_ns,0.941
bodrog_acl_eco,power_mw,582.814
bodrog_acl_eco,setup_slack_ns,0.053714
bodrog_acl_eco,synth_cells,16533
bodrog_acl_eco,timed_endpoints,28447
bodrog_acl_eco,wire_length_um,1.04123e+06
