source [file join [file dirname [info script]] .. common.tcl]

# The mode's constraints as the layout resolves them, with each port budget's reference register
# chosen at the slow corner on the extracted wires, so that the file reads without the project's
# helpers.
foreach vt $slow_libraries {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach library $::env(VIEW_MACRO_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)
source $platform/setRC.tcl
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
write_sdc -digits 4 $::env(VIEW_OUTPUT)
puts "Constraints of mode $::env(VIEW_MODE) written for $design"
