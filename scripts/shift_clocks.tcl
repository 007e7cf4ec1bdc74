set level $::env(SHIFT_LEVEL)
set corner $::env(SHIFT_CORNER)
set platform $::env(PLATFORM_DIR)
set tag [dict get {slow SS fast FF} $corner]

proc need_file {path} {
  if {![file readable $path]} {
    error "missing input: $path"
  }
  return $path
}

# MESSAGES
# As in the flat sessions: the kit's split XOR arcs and the two clocks without a common period.
suppress_msg 1122
suppress_msg 1212
suppress_msg 1010

# LIBRARIES
# The kit's cell views as they ship, which the layout and the hand-off read too.
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]]
    if {![llength $found]} {
      error "no $family $vt library for $tag under $platform"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty [need_file $platform/lib/NLDM/fakeram_256x128.lib]
foreach library $::env(SHIFT_MACRO_LIBS) {
  read_liberty [need_file $library]
}

# NETLIST
# Tap, fill and decap cells have no timing view and link as empty boxes.
suppress_msg 198
read_verilog [need_file $::env(SHIFT_NETLIST)]
link_design $::env(SHIFT_DESIGN)

# CONSTRAINTS
# Read from the project's root, as the sign-off reads them, before the parasitics.
set ::clock_tree_built 1
set root [pwd]
foreach file $::env(SHIFT_SDC) {
  read_sdc [need_file [file join $root $file]]
}
set_propagated_clock [all_clocks]
read_spef [need_file $::env(SHIFT_SPEF)]

# CLOCK EDGES
# A pin counts as clocked when the rising edge of its clock arrives there. The gates' outputs are
# counted beside the registers, since a gate that passes only the falling edge takes every register
# behind it out of setup and hold.
proc rising {pin} {
  set value [get_property $pin arrival_max_rise]
  expr {[string is double -strict $value] && abs($value) < 1e9}
}

set gates [get_cells -hierarchical -quiet * -filter "ref_name =~ ICG*"]
set groups [list register [all_registers -clock_pins] \
              gate [get_pins -quiet -of_objects $gates -filter "direction == output"]]
if {![llength [lindex $groups 1]]} {
  error "no register clock pins in $level"
}

set report [open $::env(SHIFT_OUTPUT).new w]
foreach {kind pins} $groups {
  set total [dict create]
  set missing [dict create]
  foreach clock [all_clocks] {
    dict set total [get_name $clock] 0
    dict set missing [get_name $clock] {}
  }
  dict set total none 0
  dict set missing none {}
  set idle {}
  foreach pin $pins {
    # Spare registers leave their clock pin open or tied, and are listed apart.
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend idle [get_full_name $pin]
      continue
    }
    set names [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {![llength $names]} {
      set names none
    }
    set clocked [rising $pin]
    foreach name $names {
      dict incr total $name
      if {$name eq "none" || !$clocked} {
        dict lappend missing $name [get_full_name $pin]
      }
    }
  }
  dict for {name count} $total {
    set pins_missing [dict get $missing $name]
    puts $report [format "pins %s %s %s %s %d %d %s" $level $tag $name $kind $count [llength $pins_missing] \
                    [expr {[llength $pins_missing] ? [lindex $pins_missing 0] : "-"}]]
  }
  puts $report [format "idle %s %s %s %d %s" $level $tag $kind [llength $idle] [expr {[llength $idle] ? [lindex $idle 0] : "-"}]]
}
puts $report "gates $level $tag [llength $gates]"
close $report
file rename -force $::env(SHIFT_OUTPUT).new $::env(SHIFT_OUTPUT)
