# The router's abstract covers the bank's row of signal pins with M5 obstructions, merged from
# the pins themselves, so every wire that reaches a pin touches an obstruction of another net. The
# abstract opens a channel through the pin row to each signal pin, and frees the stub of each
# pin's own wire that leaves the row's top. Everything else stays obstructed. The pin row gets a V4 obstruction, since the bank's own V4
# cuts lie under its pins, where a router above does not see them: a V4 cut onto a pin stood 30 nm
# from the bank's, against 33 nm of spacing.
#
# IR analysis draws a macro's current at the middle of each supply pin shape. As whole straps, the
# straps took the bank's current into the grid above along one strap through the bank's middle,
# so each strap is cut into pieces of the feed pitch, one for each strap above that feeds it.
lassign $argv source target settings
source $settings
set segment $abstract_feed_pitch
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

# PINS ON THE EDGE
set signal_pins {}
set signal_spans {}
set supply_pins {}
set pin ""
set layer ""
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> pin]} continue
  if {[regexp {^  END } $line] || [regexp {^  OBS} $line]} {
    set pin ""
  }
  regexp {LAYER (\S+) ;} $line -> layer
  if {$pin ne "" && $layer eq "M5" && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1] && $y0 == 0} {
    if {$pin in {VDD VSS}} {
      lappend supply_pins [list $x0 $x1]
    } else {
      lappend signal_pins $y1
      lappend signal_spans [list $x0 $x1]
    }
  }
}
set row_top [tcl::mathfunc::max {*}$signal_pins]
set supply_pins [lsort -unique $supply_pins]

lassign [regexp -inline -line {^  SIZE (\S+) BY (\S+) ;} [join $lines \n]] -> width height
set pieces [expr {max(1, round($height / $segment))}]

# OBSTRUCTIONS
# In the pin row each signal pin keeps a channel of its own width and a spacing on either side,
# and the rest of the row stays obstructed, the bank's own wires there included. The row's pieces
# carry the layer's minimum width for spacing, so that a wire in a channel is held to the minimum
# spacing from them. The part of an obstruction above the row stays whole.
set channels [lsort -real -index 0 [lmap span $signal_spans {
  list [expr {[lindex $span 0] - $abstract_pin_clearance}] [expr {[lindex $span 1] + $abstract_pin_clearance}]
}]]
set output {}
set in_obstructions 0
set cut 0
set stubs 0
set split 0
set pin ""
foreach line $lines {
  if {[regexp {^  OBS} $line]} {
    set in_obstructions 1
    lappend output $line "    LAYER V4 ;" [format "     RECT  0 0 %s %s ;" $width $row_top]
    continue
  } elseif {[regexp {^  END} $line]} {
    set in_obstructions 0
  }
  regexp {LAYER (\S+)} $line -> layer
  regexp {^  PIN (\S+)} $line -> pin
  if {[regexp {^  END } $line]} {
    set pin ""
  }
  if {!$in_obstructions && $pin in {VDD VSS} && $layer eq "M5"
      && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1] && $y0 == 0 && $y1 == $height} {
    for {set piece 0} {$piece < $pieces} {incr piece} {
      lappend output [format "%sRECT  %s %.3f %s %.3f ;" $indent $x0 [expr {$height * $piece / $pieces}] $x1 \
        [expr {$height * ($piece + 1) / $pieces}]]
    }
    incr split
    continue
  }
  if {!$in_obstructions || $layer ne "M5" || ![regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
    lappend output $line
    continue
  }

  # A wire of a pin's own width that runs on from the pin is that pin's net, not an obstruction.
  if {$y0 <= $row_top && [lsearch -exact $signal_spans [list $x0 $x1]] >= 0} {
    incr stubs
    continue
  }
  if {$y0 >= $row_top} {
    lappend output $line
    continue
  }
  incr cut
  if {$y1 > $row_top} {
    lappend output "${indent}RECT  $x0 $row_top $x1 $y1 ;"
  }
  set top [expr {min($y1, $row_top)}]
  set pieces_in_row {}
  set low $x0
  foreach span $channels {
    lassign $span open close
    if {$close <= $low || $open >= $x1} continue
    if {$open > $low} {
      lappend pieces_in_row [format "%sRECT  %.3f %s %.3f %s ;" $indent $low $y0 $open $top]
    }
    set low [expr {max($low, $close)}]
  }
  if {$low < $x1} {
    lappend pieces_in_row [format "%sRECT  %.3f %s %.3f %s ;" $indent $low $y0 $x1 $top]
  }
  if {[llength $pieces_in_row]} {
    lappend output "    LAYER M5 DESIGNRULEWIDTH $abstract_rule_width ;" {*}$pieces_in_row "    LAYER M5 ;"
  }
}

set channel [open $target w]
puts -nonewline $channel [join $output \n]
close $channel
puts "Abstract: $cut M5 obstructions opened for [llength $channels] pin channels in the row under $row_top um, $stubs pin stubs freed, $split supply straps in $pieces pieces"
