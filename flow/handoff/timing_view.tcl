source [file join [file dirname [info script]] .. common.tcl]

# One corner a session, with that corner's libraries alone: with several loaded, every view takes
# the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt $slow_libraries {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]] 0]
  }
}
foreach library $::env(VIEW_MACRO_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)

set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
source $platform/setRC.tcl
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_OUTPUT)
puts [format "View %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
