source [file join [file dirname [info script]] common.tcl]

load_stage 6_place
set_layers

# GLOBAL ROUTE TRIAL
# The router stops on overflow, which judges the floorplan before the clock tree is built.
global_route -congestion_report_file $build/7_groute_congestion.rpt -verbose

estimate_parasitics -global_routing
set setup [worst_slack -max]
puts [format "Global route: worst setup slack %.1f ps, TNS %.1f ps" $setup [total_negative_slack -max]]

save_stage 7_groute
