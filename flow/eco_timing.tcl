source [file join [file dirname [info script]] common.tcl]

# Each gate that a patch mapped onto a spare, timed on the changed layout in one mode at one
# corner, as the sign-off times that mode: setup at the slow corner and hold at the fast one.
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set out $::env(ECO_OUT)
set ::clock_tree_built 1

read_cell_lefs
set tag [dict get {slow SS fast FF} $corner]
foreach vt $slow_libraries {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]] 0]
  }
}
foreach macro $macro_masters {
  set view $platform/lib/NLDM/${macro}_$corner.lib
  if {![file exists $view]} {
    set view $platform/lib/NLDM/$macro.lib
  }
  read_liberty $view
}

read_db $out/$design.odb
read_constraints constraints/${design}_$mode.sdc
source $platform/setRC.tcl
read_spef $out/$design.spef
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# GATES
# From the stage's map: gate, function, spare and distance, one a line.
set gates {}
set channel [open $out/${design}_map.txt]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [llength $line] < 5} continue
  lappend gates [lrange $line 0 2]
}
close $channel
if {[llength $gates] == 0} {
  error "no gate in $out/${design}_map.txt"
}

proc wire_length {net} {
  global micron
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {double([$wire getLength]) / $micron}]
}

set delay [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set report [open $::env(ECO_REPORT) w]
puts $report "# design mode corner check gate function spare slack_ps startpoint endpoint output_net wire_um"
foreach gate $gates {
  lassign $gate name function spare
  set inst [$block findInst $spare]
  set output NULL
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set output [$term getNet]
    }
  }
  # A flop that drives nothing is still timed at its data input.
  if {$output ne "NULL"} {
    set output_name [$output getName]
    set output_wire [wire_length $output]
  } elseif {$function eq "DFF"} {
    set output_name open
    set output_wire 0.0
  } else {
    error "spare $spare of gate $name drives no net"
  }

  # A flop is timed at its data input, a gate through its output. The nets that its inputs tap
  # carry a new load, so the paths through their drivers count too.
  if {$function eq "DFF"} {
    set selections [list [list -to [get_pins $spare/D]]]
  } else {
    set selections [list [list -through [get_pins -of_objects [get_cells $spare] -filter "direction==output"]]]
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend selections [list -through [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
      }
    }
  }
  set paths {}
  set selection [lindex $selections 0]
  foreach candidate $selections {
    foreach path [find_timing_paths {*}$candidate -path_delay $delay] {
      if {[llength $paths] == 0 || [get_property $path slack] < [get_property [lindex $paths 0] slack]} {
        set paths [list $path]
        set selection $candidate
      }
    }
  }
  if {[llength $paths] == 0} {
    puts $report [format "%s %s %s %s %s %s %s untimed - - %s %.1f" $design $mode $corner $check $name $function $spare \
      $output_name $output_wire]
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%s %s %s %s %s %s %s %.1f %s %s %s %.1f" $design $mode $corner $check $name $function $spare \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] $output_name $output_wire]
  report_checks {*}$selection -path_delay $delay -fields {slew cap fanout} -digits 1
}
close $report
