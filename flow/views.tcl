source [file join [file dirname [info script]] common.tcl]

# Each corner's timing view is written in a session of its own, with that corner's libraries
# alone, since a session with several corners gives every view the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set final $build/final
if {[info exists ::env(VIEW_FINAL)]} {
  set final $::env(VIEW_FINAL)
}
read_libraries [dict get {slow SS typical TT fast FF} $corner]
read_db $final/$design.odb
set ::clock_tree_built 1
read_constraints $views_sdc
source $platform/setRC.tcl
read_spef $final/$design.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $final/${design}_$corner.lib
puts [format "View %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# The abstract is the same at every corner, so the slow session writes the router's, which the
# abstract stage then corrects.
if {$corner eq "slow"} {
  write_abstract_lef $build/12_abstract.lef
}
