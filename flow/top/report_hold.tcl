source [file join [file dirname [info script]] .. common.tcl]

# Hold buffers of the top by path class. Each buffer that hold repair put in (hold<N>) is followed
# forward through buffers and inverters to the pins that it serves, and the earliest path at the
# fast corner into each such pin gives the class by its start and end. A buffer whose pins fall
# into several classes is counted as mixed, with the classes named. Read on the final layout with
# its own extraction, in the flow's constraints.
set ::clock_tree_built 1
read_corner_libraries
read_db $build/11_final.odb
read_constraints $flow_sdc
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build/final/$design.spef
}
set block [ord::get_db_block]
set output $::env(HOLD_REPORT)

# A cell with one signal input and one signal output that is no register or block.
proc single_stage {inst} {
  set inputs 0
  set outputs 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$term isInputSignal]} {
      incr inputs
    } elseif {[$term isOutputSignal]} {
      incr outputs
    }
  }
  set master [$inst getMaster]
  expr {$inputs == 1 && $outputs == 1 && ![$master isBlock] && ![string match *DFF* [$master getName]]}
}

# Pins that a buffer serves: the first input pins past buffers and inverters, and output ports.
proc served_pins {inst} {
  set ends {}
  set front [list $inst]
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      foreach term [$cell getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        foreach port [[$term getNet] getBTerms] {
          lappend ends port:[$port getName]
        }
        foreach load [[$term getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set load_inst [$load getInst]
          if {[dict exists $seen [$load_inst getName]]} continue
          dict set seen [$load_inst getName] 1
          if {[single_stage $load_inst]} {
            lappend next $load_inst
          } else {
            lappend ends [$load_inst getName]/[[$load getMTerm] getName]
          }
        }
      }
    }
    set front $next
  }
  return $ends
}

proc bank_name {name} {
  regexp {^(u_bank[0-7]|g_bank[0-7]\.u_bank[0-7])(/|$)} $name
}

proc path_class {end} {
  if {[string match port:* $end]} {
    return "into output ports"
  }
  set inst_name [join [lrange [split $end /] 0 end-1] /]
  set pin_name [lindex [split $end /] end]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$pin_name eq "SI"} {
    return "scan shift (scan inputs)"
  }
  set paths [find_timing_paths -path_delay min -to [get_pins $end] -corner fast]
  if {![llength $paths]} {
    return "untimed ends"
  }
  set start [get_full_name [get_property [lindex $paths 0] startpoint]]
  if {[llength [get_ports -quiet $start]]} {
    set from port
  } elseif {[bank_name $start]} {
    set from bank
  } else {
    set from top
  }
  set source [dict get {port ports bank banks top {top registers}} $from]
  if {[[$inst getMaster] isBlock]} {
    return "into the banks, from $source"
  }
  foreach {pattern name} {
    u_ingress.*      "west input registers"
    u_fold.g_entry*  "carry entries (u_fold.g_entry)"
    u_fold.*         "fold's other registers"
    u_xbar.*         "crossbar's registers"
    u_regs.*         "register block (u_regs)"
    u_apb_bridge.*   "APB bridge"
  } {
    if {[string match $pattern $inst_name]} {
      return "into the $name, from $source"
    }
  }
  return "into other top registers, from $source"
}

set classes [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  incr total
  set ends [served_pins $inst]
  if {![llength $ends]} {
    set class "serving no pin"
  } else {
    set found [lsort -unique [lmap end $ends { path_class $end }]]
    set class [expr {[llength $found] > 1 ? "mixed: [join $found {; }]" : [lindex $found 0]}]
  }
  dict incr classes $class
}

set report [open $output w]
puts $report "Hold buffers of the top by path class ($build/11_final.odb, its own extraction, fast corner)"
puts $report [format "%7d  %s" $total "all hold buffers"]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  puts $report [format "%7d  %s" $count $class]
}
close $report
puts "Hold buffers: $total in [dict size $classes] classes, written to $output"
