source [file join [file dirname [info script]] common.tcl]

# Each corner's timing view is written in a session of its own, with that corner's libraries
# alone, since a session with several corners gives every view the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set final $build/final
if {[info exists ::env(VIEW_FINAL)]} {
  set final $::env(VIEW_FINAL)
}
# The speed grade's views are timed with its own constraints, and named after it.
set view_name ${design}_$corner
if {[info exists ::env(VIEW_GRADE)]} {
  set views_sdc $::env(VIEW_SDC)
  set view_name ${design}_$::env(VIEW_GRADE)_$corner
}
read_libraries [dict get {slow SS typical TT fast FF} $corner]
read_db $final/$design.odb
set ::clock_tree_built 1
read_constraints $views_sdc
source $platform/setRC.tcl
read_spef $final/$design.spef

# Settings of the timer for the views, from the file that the make include names.
source $::env(VIEW_TOOL_SETTINGS)

write_timing_model -library_name $view_name -cell_name $design $final/$view_name.lib
puts [format "View %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $view_name [worst_slack -max] [worst_slack -min]]

# The abstract is the same at every corner, so the slow session writes the router's, which the
# abstract stage then corrects.
if {$corner eq "slow" && ![info exists ::env(VIEW_GRADE)]} {
  write_abstract_lef $build/12_abstract.lef
}
