source [file join [file dirname [info script]] .. common.tcl]

read_libraries
read_db $build/6_place.odb
read_constraints $flow_sdc
set block [ord::get_db_block]

set flop_clock {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    dict lappend flop_clock [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}

# The next flop on a chain, past any buffers that repair put on the way.
proc next_flop {net} {
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} {
      return [$term getInst]
    }
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || [$inst findITerm SI] ne "NULL"} continue
    set outputs [lmap other [$inst getITerms] { if {[$other isOutputSignal]} { set other } else continue }]
    if {[llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
      set found [next_flop [[lindex $outputs 0] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc reaches_port {net port} {
  if {$port in [$net getBTerms]} {
    return 1
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || [$inst findITerm SI] ne "NULL"} continue
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [reaches_port [$other getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

# Each top chain traced from its scan input through SI and QN to its scan output, with the clock
# of every flop on the way.
set report [open $build/6_place_chains.rpt w]
foreach input $scan_inputs output $scan_outputs clock $scan_clocks {
  set net [[$block findBTerm $input] getNet]
  set flops {}
  set clocks {}
  while {1} {
    set next [next_flop $net]
    if {$next eq "" || [llength $flops] > 10000} break
    lappend flops $next
    if {[dict exists $flop_clock [$next getName]]} {
      lappend clocks {*}[dict get $flop_clock [$next getName]]
    }
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  set ends_at_port [expr {$net ne "NULL" && [reaches_port $net [$block findBTerm $output]]}]
  set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "none"}]
  set line [format "%-12s %-13s %-5s %4d flops, clocks %-10s reaches the output %s, last %s" $input $output $clock \
              [llength $flops] [join [lsort -unique $clocks] ,] [expr {$ends_at_port ? "yes" : "no"}] $last]
  puts $line
  puts $report $line
}
close $report
