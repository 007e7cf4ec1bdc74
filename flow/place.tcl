source [file join [file dirname [info script]] common.tcl]

load_stage 5_stitch
require_constrained
set_layers
set_dont_use $dont_use

# PLACEMENT WITH THE CHAINS
global_placement -incremental -timing_driven -density $place_density

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
join_module_groups
detailed_placement
check_placement -verbose

# Every cell on its supply, now that all are placed.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/6_place_$net.rpt
}

save_stage 6_place
write_verilog $build/6_place.v

# The equivalence check compares with scan held off, so its copy goes without the scan outputs.
set block [ord::get_db_block]
foreach name $scan_outputs {
  odb::dbBTerm_destroy [$block findBTerm $name]
}
write_verilog $build/6_place_equivalence.v
