source [file join [file dirname [info script]] .. common.tcl]

load_stage 3_place
set_layers

# WAYS INTO THE SRAM PINS
if {$pin_access ne "router"} {
  source [file join [file dirname [info script]] pin_stubs.tcl]
  add_pin_stubs $pin_access $pin_stub_reach
}

# ROUTING
# The clock is routed as a plain net, with no tree: the trial judges pin access, not timing.
global_route -congestion_report_file $build/4_route_congestion.rpt -verbose
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build/4_route_drc.rpt -verbose 1

save_stage 4_route
