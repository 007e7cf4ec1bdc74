set mode $::env(FLAT_MODE)
set output $::env(FLAT_OUTPUT)
source [file join [file dirname [info script]] flat_design.tcl]

set report [open $output.new w]
puts $report "session $mode $corner"
puts $report "parasitics $spef_warnings [llength $unannotated]"

# HOLD MARGIN
# Taken before the derates are removed below, so that it is the flat timing's own figure.
set worst ""
foreach end [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] {
  set slack [get_property $end slack]
  if {$slack ne "" && ($worst eq "" || $slack < [lindex $worst 0])} {
    set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
if {$worst eq ""} {
  error "no hold path in $mode/$corner"
}
puts $report "hold [format %.1f [lindex $worst 0]] [join [lrange $worst 1 2]]"

# HOLD BUFFERS
# The repair names the buffers it inserts for hold hold<N>, at either level.
proc count_cells {level pattern} {
  global report
  set kinds [dict create]
  foreach cell [get_cells -quiet $pattern] {
    dict incr kinds [get_property $cell ref_name]
  }
  set total [tcl::mathop::+ 0 {*}[dict values $kinds]]
  set names [lmap {kind count} [lsort -stride 2 -index 0 $kinds] { string cat $kind=$count }]
  puts $report "hold_buffers $level $total $names"
  return $total
}
count_cells top hold*
set bank_hold [lmap bank $banks { count_cells $bank $bank/hold* }]
if {[llength [lsort -unique $bank_hold]] != 1} {
  error "the bank copies hold different numbers of hold buffers: $bank_hold"
}

# LATENCY
# Insertion delays are read with the on-chip variation derates removed, so that each pin has one
# figure. The late arrival of a setup path is 5% longer.
unset_timing_derate

# The arrival of the root's rising edge, or nothing where no rising edge reaches the pin.
proc latency {pin clock} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set found {}
  foreach value [list $rise $fall] {
    lappend found [expr {[string is double -strict $value] && abs($value) < 1e9}]
  }
  if {![lindex $found 0]} {
    return ""
  }
  # A non-inverting tree brings the root's falling edge half a period after its rising edge.
  if {[lindex $found 1] && $fall < $rise} {
    error "[get_name $clock] reaches [get_full_name $pin] inverted"
  }
  return $rise
}

proc group_line {clock name values} {
  global report
  if {![llength $values]} {
    error "no clock pins of [get_name $clock] in the group $name"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "group %s %s %d %.1f %.1f %.1f" [get_name $clock] $name [llength $values] $low $high $mean]
}

# Each bank's clock pin is read at the cells that it drives inside the bank (its first clock buffer),
# because the pin itself is a hierarchical pin and carries no arrival of its own.
set bank_clocks [dict create]
foreach bank $banks {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $bank/clk] -filter "direction == input"]
  set clocks {}
  foreach load $loads {
    foreach clock [get_property $load clocks] {
      lappend clocks [get_name $clock]
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    error "$bank/clk: [llength $loads] loads inside the bank, reached by [llength $clocks] clocks ($clocks)"
  }
  dict set bank_clocks $bank [list [lindex $clocks 0] $loads]
}

array set clocked {}
# PORT REGISTERS
# The registers that capture the west inputs and those that launch the east outputs, found by
# tracing the timing graph from and to the ports. The port budgets count from their mean arrival.
array set port_group {}
foreach {group found} [list \
    west [get_fanout -from [get_ports west_*] -endpoints_only -flat] \
    east [get_fanin -to [get_ports east_*] -startpoints_only -flat]] {
  set cells [lsort -unique [lmap pin $found {
    if {[get_property $pin is_port]} continue
    get_full_name [get_cells -of_objects $pin]
  }]]
  if {![llength $cells]} {
    error "no register found on the $group port paths"
  }
  foreach cell $cells {
    set port_group($cell) $group
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $report "clock $name [get_full_name [get_property $clock sources]]"
  set falling [all_registers -fall_clock $clock -clock_pins]
  if {[llength $falling]} {
    error "$name: [llength $falling] registers clocked on the falling edge, which the groups below do not measure"
  }

  set groups [dict create top {} all {} registers {} port_west {} port_east {}]
  set sram_pins [dict create]
  set sram_e4 [dict create]
  set unreached [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set pin_name [get_full_name $pin]
    set clocked($pin_name) 1
    set group top
    foreach bank $banks {
      if {[string first $bank/ $pin_name] == 0} {
        set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128" ? "srams" : "registers"}]
        set group $bank.$kind
        break
      }
    }
    set value [latency $pin $clock]
    if {$value eq ""} {
      dict lappend unreached $group $pin_name
      continue
    }
    dict lappend groups $group $value
    # Each SRAM against the E4 registers that capture its read: SRAM 2p feeds pair p's A word,
    # SRAM 2p+1 its B word.
    if {[regexp {^(.*)/g_sram\[(\d+)\]\.u_sram\.u_mem/} $pin_name -> bank_name sram]} {
      dict set sram_pins $bank_name $sram $value
    } elseif {[regexp {^(.*)/g_pair\[(\d+)\]\.u_pair/data_([ab])_e4} $pin_name -> bank_name pair side]} {
      dict lappend sram_e4 "$bank_name [expr {2 * $pair + ($side eq "b")}]" $value
    }
    dict lappend groups all $value
    if {![string match *.srams $group]} {
      dict lappend groups registers $value
    }
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {[info exists port_group($cell_name)]} {
      dict lappend groups port_$port_group($cell_name) $value
    }
  }

  # Registers that the clock reaches with its falling edge alone are listed, not measured.
  dict for {group pins} $unreached {
    puts $report "unreached $name $group [llength $pins] [lindex $pins 0]"
  }
  group_line $clock all [dict get $groups all]
  group_line $clock registers [dict get $groups registers]
  group_line $clock top [dict get $groups top]
  # The port registers of each side under this clock.
  foreach side {west east} {
    if {[llength [dict get $groups port_$side]]} {
      group_line $clock port_$side [dict get $groups port_$side]
      puts $report "port_pins [get_name $clock] $side [join [lsort -real [dict get $groups port_$side]] ,]"
    }
  }
  foreach bank $banks {
    lassign [dict get $bank_clocks $bank] bank_clock loads
    if {$bank_clock ne $name} continue
    set arrivals [lmap load $loads { latency $load $clock }]
    if {"" in $arrivals} {
      error "no rising edge of $name at the clock pin of $bank"
    }
    puts $report [format "pin %s %s %.1f" $name $bank [tcl::mathfunc::max {*}$arrivals]]
    foreach kind {registers srams} {
      group_line $clock $bank.$kind [expr {[dict exists $groups $bank.$kind] ? [dict get $groups $bank.$kind] : {}}]
    }
    if {[dict exists $sram_pins $bank]} {
      foreach sram [lsort -integer [dict keys [dict get $sram_pins $bank]]] {
        set e4 [dict get $sram_e4 "$bank $sram"]
        puts $report [format "sram %s %s %d %.1f %.1f %d" $name $bank $sram [dict get $sram_pins $bank $sram] \
                        [expr {[tcl::mathop::+ {*}$e4] / [llength $e4]}] [llength $e4]]
      }
    }
  }
}

# Every register must be reached by a clock of the mode, or its latency would go uncounted.
set unclocked [lmap pin [all_registers -clock_pins] {
  set pin_name [get_full_name $pin]
  if {[info exists clocked($pin_name)] || [spare_clock_pin $pin]} continue
  set pin_name
}]
if {[llength $unclocked]} {
  error "[llength $unclocked] register clock pins reached by no clock, such as [lrange $unclocked 0 2]"
}

close $report
file rename -force $output.new $output
