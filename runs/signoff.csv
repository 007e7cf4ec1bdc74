name,figure,value
acl_bank,cell_area_um2,1578.8
acl_bank,core_area_um2,20024.7
acl_bank,die_area_um2,20129.3
acl_bank,excepted_endpoints,4
acl_bank,exceptions,5
acl_bank,hold_slack_ns,0.012716
acl_bank,period_ns,0.941
acl_bank,setup_slack_ns,0.105128
acl_bank,synth_cells,8572
acl_bank,timed_endpoints,8282
acl_bank,wire_length_um,195805
