source [file join [file dirname [info script]] .. common.tcl]

# The router's abstract with shapes merged over the whole layout runs to 7 MB and covers every
# pin. Whole layers are obstructed instead, and flow/handoff/top_abstract.tcl opens the pins.
read_db $::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)
set block [ord::get_db_block]
puts [format "Abstract: %s, %d pins" $design [llength [$block getBTerms]]]
