source [file join [file dirname [info script]] .. common.tcl]

# Clock latency of a top stage at the slow corner without derates, with the stage's own wires:
# estimated on a placed stage, extracted on the final one. The banks' registers are foretold
# from their clock pins with the settings' figures for the bank (macro_clock_insertion,
# macro_clock_span), so the report foretells make clock-latency, which times both levels flat and
# alone gives the figures of record.
set ::clock_tree_built 1
set stage $::env(CLOCK_REPORT_STAGE)
set output $::env(CLOCK_REPORT)
read_libraries
read_db $build/$stage.odb
read_constraints $flow_sdc
source $platform/setRC.tcl
if {$stage eq "11_final"} {
  read_spef $build/final/$design.spef
} else {
  estimate_parasitics -placement
}
unset_timing_derate

set top {}
set groups [dict create]
set banks {}
foreach pin [all_registers -clock $balance_clock -edge_triggered -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  if {[$term getNet] eq "NULL"} continue
  set inst [$term getInst]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    error "[get_full_name $pin] has no arrival of $balance_clock"
  }
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getName] $arrival
    continue
  }
  set member 0
  foreach pattern [dict keys $clock_leads] {
    if {[string match $pattern [$inst getName]]} {
      dict lappend groups $pattern $arrival
      set member 1
    }
  }
  if {!$member} {
    lappend top $arrival
  }
}
if {![llength $top] || ![llength $banks]} {
  error "no top registers or no bank clock pins of $balance_clock"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set report [open $output w]
puts $report "Clock $balance_clock at the slow corner without derates, $build/$stage.odb ([expr {$stage eq "11_final" ? "its extraction" : "estimated wires"}])"
set top_mean [mean $top]
puts $report [format "top registers          %5d  %6.1f to %6.1f ps, mean %6.1f ps" [llength $top] \
                [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] $top_mean]
set low [tcl::mathfunc::min {*}$top]
set high [tcl::mathfunc::max {*}$top]
foreach {pattern values} $groups {
  puts $report [format "%-22s %5d  %6.1f to %6.1f ps, mean %6.1f ps, lead %.1f ps" $pattern [llength $values] \
                  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] [expr {$top_mean - [mean $values]}]]
  set low [expr {min($low, [tcl::mathfunc::min {*}$values])}]
  set high [expr {max($high, [tcl::mathfunc::max {*}$values])}]
}
set pins [dict values $banks]
set master [[[[ord::get_db_block] findInst [lindex $banks 0]] getMaster] getName]
set insertion [dict get $macro_clock_insertion $master]
lassign [dict get $macro_clock_span $master] first last
foreach {name arrival} $banks {
  puts $report [format "bank clock pin         %-16s %6.1f ps, registers' mean foretold %6.1f ps" $name $arrival [expr {$arrival + $insertion}]]
}
set bank_mean [expr {[mean $pins] + $insertion}]
set low [expr {min($low, [tcl::mathfunc::min {*}$pins] + $first)}]
set high [expr {max($high, [tcl::mathfunc::max {*}$pins] + $last)}]
puts $report [format "bank registers foretold, mean %.1f ps; top less banks %+.1f ps" $bank_mean [expr {$top_mean - $bank_mean}]]
puts $report [format "skew over every clock pin foretold %.1f ps (%.1f to %.1f ps)" [expr {$high - $low}] $low $high]
set hold 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold
  }
}
puts $report "hold buffers $hold"
close $report
