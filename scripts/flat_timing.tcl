set mode $::env(FLAT_MODE)
set output $::env(FLAT_OUTPUT)
source [file join [file dirname [info script]] flat_design.tcl]

# SLACK
set report [open $output.new w]
puts $report "session $mode $corner"
puts $report "spef_warnings $spef_warnings"
puts $report "parasitics $top_spef $bank_spef"

proc worst {kind args} {
  set ends [find_timing_paths -path_delay [dict get {setup max hold min} $kind] -group_path_count 1 \
              -sort_by_slack {*}$args]
  set slack ""
  foreach end $ends {
    set value [get_property $end slack]
    if {$value ne "" && ($slack eq "" || $value < $slack)} {
      set slack $value
    }
  }
  return $slack
}

foreach kind {setup hold} {
  puts $report [format "design %s %s" $kind [worst $kind]]
}

# The SRAM classes of every bank copy, as the bank's own stages and class sessions give them, so
# that flat timing's SRAM read can be held against the bank's sign-off.
source [file join [file dirname [file normalize [info script]]] sram_classes.tcl]
foreach line [sram_class_lines] {
  puts $report $line
}

# Endpoints without a check are counted for the record. A false path leaves one too, such as each
# chain's first scan input in func, so the count alone passes nothing and fails nothing.
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set setup_text [string trim [sta::redirect_string_end]]
set unconstrained 0
if {$setup_text ne "" && ![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $setup_text -> unconstrained]} {
  error "unparsed unconstrained endpoint report: [string range $setup_text 0 200]"
}
puts $report "unconstrained_endpoints $unconstrained"

# A register that its clock edge does not reach is left out of every slack above.
array set edge_of {}
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock [all_clocks] -clock_pins] {
    set edge_of([get_full_name $pin]) $edge
  }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[spare_clock_pin $pin]} continue
  set arrival ""
  if {[info exists edge_of($name)]} {
    set arrival [get_property $pin arrival_max_$edge_of($name)]
  }
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    lappend unclocked $name
  }
}
puts $report "unclocked_registers [llength $unclocked] [lindex $unclocked 0]"
puts $report "spare_registers [llength $spare_clock_pins]"

foreach bank $banks {
  set request [get_pins [list $bank/req_* $bank/mnt_*]]
  set return [get_pins [list $bank/ret_* $bank/cnt_sec* $bank/cnt_ded*]]
  foreach kind {setup hold} {
    puts $report [format "%s request %s %s" $bank $kind [worst $kind -through $request]]
    puts $report [format "%s return %s %s" $bank $kind [worst $kind -through $return]]
  }
}

# Worst boundary paths
set ports_report $output.ports.rpt
file delete $ports_report
foreach bank $banks {
  foreach pins [list "$bank/req_* $bank/mnt_*" "$bank/ret_* $bank/cnt_sec* $bank/cnt_ded*"] {
    report_checks -through [get_pins $pins] -path_delay min_max -digits 1 >> $ports_report
  }
}

# Worst paths
# Each report names the netlists and parasitics it was timed on, with their dates, so that a copy
# handed on still tells which layout it comes from.
foreach kind {max min} {
  set path_report [open $output.$kind.rpt w]
  puts $path_report "Flat timing, mode $mode, corner $tag, report_checks -path_delay $kind"
  foreach file [list $::env(FLAT_BANK_NETLIST) $bank_spef $::env(FLAT_TOP_NETLIST) $top_spef] {
    if {$file ne ""} {
      puts $path_report "  $file ([clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"
    }
  }
  puts $path_report ""
  close $path_report
  report_checks -path_delay $kind -group_path_count 3 -fields {slew cap input_pins} -digits 1 >> $output.$kind.rpt
}
# With FLAT_CLASS_PATHS, the worst path to each of that many endpoints, for scripts/path_classes.py.
if {[info exists ::env(FLAT_CLASS_PATHS)] && $::env(FLAT_CLASS_PATHS) ne ""} {
  foreach kind {max min} {
    report_checks -path_delay $kind -group_path_count $::env(FLAT_CLASS_PATHS) -endpoint_path_count 1 -format json \
      > $output.$kind.json
  }
}
puts $report "unannotated [llength $unannotated]"
close $report
file rename -force $output.new $output
