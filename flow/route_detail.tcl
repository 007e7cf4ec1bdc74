source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 9_groute {slow fast}
set_layers

# DETAILED ROUTE
# The guides come from a fresh global route of the repaired placement.
global_route
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build/10_route_drc.rpt -verbose 1

save_stage 10_route
