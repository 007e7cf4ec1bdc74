source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
if {![info exists routed_stage]} {
  set routed_stage 10_route
}
load_stage $routed_stage {slow fast}
set final $build/final
file mkdir $final

# FILL
# Every gap in the rows gets a filler, so that the wells and rails run unbroken.
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/11_final_$net.rpt
}

save_stage 11_final

# FINAL VIEWS
write_db $final/$design.odb
write_def $final/$design.def
write_verilog $final/$design.v
write_sdc $final/$design.sdc

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final/$design.spef
}
# The port budgets count from the registers' mean clock arrival, taken when the constraints are
# read, so they are read again on the extraction, as the sign-off reads them.
read_constraints $flow_sdc
set report $final/$design.timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
foreach corner {slow fast} {
  puts [format "Extracted, %s corner: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $corner \
          [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# EQUIVALENCE COPY
# Compared with scan held off, so the copy goes without the scan outputs, or without the ports that
# the settings name where a bus of them is only partly stitched at this level.
if {![info exists equivalence_removed_ports]} {
  set equivalence_removed_ports $scan_outputs
}
set block [ord::get_db_block]
foreach name $equivalence_removed_ports {
  odb::dbBTerm_destroy [$block findBTerm $name]
}
write_verilog $final/${design}_equivalence.v
