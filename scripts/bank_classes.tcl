# Path classes of a routed bank, timed as sign-off times it: the layout database and parasitics of
# a sign-off run, the kit's libraries of one corner and one mode's constraints, one corner a session.
# Writes the SRAM class lines and a JSON report of the worst path to each endpoint, at setup and
# hold, for scripts/path_classes.py.
#   CLASS_DB CLASS_SPEF CLASS_SDC CLASS_CORNER (slow or fast) CLASS_OUTPUT PLATFORM_DIR
set corner $::env(CLASS_CORNER)
set tag [dict get {slow SS fast FF typical TT} $corner]
set platform $::env(PLATFORM_DIR)
set output $::env(CLASS_OUTPUT)
foreach name {CLASS_DB CLASS_SPEF CLASS_SDC} {
  if {![file readable $::env($name)]} {
    error "missing input: $::env($name)"
  }
}
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_2\[12\]*.lib*]]
    if {[llength $found] != 1} {
      error "expected one $family $vt library for $tag, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(CLASS_DB)
# The extraction names its path divider in its header; the names are read with it, and the
# constraints with the usual one.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(CLASS_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(CLASS_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [file normalize [info script]]] sram_classes.tcl]

set report [open $output.new w]
puts $report "session $corner $::env(CLASS_SDC)"
foreach line [sram_class_lines] {
  puts $report $line
}
close $report
foreach kind {max min} {
  report_checks -path_delay $kind -group_path_count 4000 -endpoint_path_count 1 -format json > $output.$kind.json
}
file rename -force $output.new $output
