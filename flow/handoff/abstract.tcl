source [file join [file dirname [info script]] .. common.tcl]

read_db $::env(VIEW_DB)
write_abstract_lef $::env(VIEW_OUTPUT)
set block [ord::get_db_block]
puts [format "Abstract: %s, %d pins" $design [llength [$block getBTerms]]]
