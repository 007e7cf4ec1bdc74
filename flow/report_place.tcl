source [file join [file dirname [info script]] common.tcl]

load_stage 6_place
set_layers

# SLOW CORNER AFTER PLACEMENT
# The libraries are the slow ones, and the constraints carry the 5% derates.
estimate_parasitics -placement
set report $build/6_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
set period [get_property [get_clocks clk] period]
puts [format "Placed: worst setup slack %.1f ps (%.1f%% of the period), TNS %.1f ps, worst hold slack %.1f ps" \
        $setup [expr {100 * $setup / $period}] $tns $hold]
