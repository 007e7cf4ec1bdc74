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

# Setup repair here is for a level whose paths cross the die, where the tree and routing leave
# too little room to catch up. The bank repairs after its tree only.
if {[info exists place_repair_setup] && $place_repair_setup} {
  repair_timing -setup -setup_margin $setup_margin
}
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

# The equivalence check compares with scan held off, so its copy goes without the scan outputs,
# or without the ports that the settings name, where a bus of them is only partly stitched here.
if {![info exists equivalence_removed_ports]} {
  set equivalence_removed_ports $scan_outputs
}
set block [ord::get_db_block]
foreach name $equivalence_removed_ports {
  odb::dbBTerm_destroy [$block findBTerm $name]
}
write_verilog $build/6_place_equivalence.v
