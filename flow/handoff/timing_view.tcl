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

# The level is timed flat from its netlists, each hardened block with its own extraction. The
# bank's view, in its place, timed the arcs that leave a bank over the top's long wires (the
# chains' scan outputs) up to 1.6 ps later than the bank's netlist does.
foreach netlist $::env(VIEW_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $design

set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
if {[info exists ::env(VIEW_BLOCK)]} {
  set blocks [get_cells -hierarchical -filter "ref_name == $::env(VIEW_BLOCK)"]
  if {![llength $blocks]} {
    error "$design holds no $::env(VIEW_BLOCK)"
  }
  foreach block $blocks {
    read_spef -path [get_full_name $block] $::env(VIEW_BLOCK_SPEF)
  }
}

# Settings of the timer for the views, from the file that the make include names.
source $::env(FLOW_TOOL_SETTINGS)

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_OUTPUT)
puts [format "View %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
