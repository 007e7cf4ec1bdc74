source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 8_cts {slow fast}
set_layers
set_dont_use $dont_use

# GLOBAL ROUTE
global_route -congestion_report_file $build/9_groute_congestion.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "Global route, %s corner, before repair: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
          [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# REPAIR ON ROUTED WIRES
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin {*}[setup_repair_options]
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
join_module_groups
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/9_groute_congestion.rpt

estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "Global route, %s corner: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $corner \
          [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_sram_classes "Global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 9_groute
