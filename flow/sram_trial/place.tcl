source [file join [file dirname [info script]] .. common.tcl]

load_stage 2_pdn
set_layers
set_dont_use $dont_use

global_placement -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

save_stage 3_place
