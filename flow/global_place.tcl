source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan
set_layers
set_dont_use $dont_use

# FIRST PLACEMENT
# Places the scan netlist before its chains exist, so that they can be stitched by location.
global_placement -timing_driven -density $place_density

save_stage 4_gplace
