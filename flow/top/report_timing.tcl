source [file join [file dirname [info script]] .. common.tcl]

set mode $::env(REPORT_MODE)
read_libraries
read_db $build/6_place.odb
read_constraints constraints/bodrog_acl_$mode.sdc
source $platform/setRC.tcl
set_layers

# SLOW CORNER AFTER PLACEMENT
# The libraries are the slow ones, and the constraints carry the 5% derates.
estimate_parasitics -placement
set report $build/6_place_$mode.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

foreach group {clk pclk} {
  set paths [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1]
  if {[llength $paths]} {
    puts [format "Placed, %s, %s: worst setup slack %.1f ps to %s" $mode $group \
            [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]]
  }
}
puts [format "Placed, %s: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $mode \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
