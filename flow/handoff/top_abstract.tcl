# The router's abstract of the top obstructs each layer it uses over the whole die, its pins
# included. This copy opens a channel on each signal pin's own layer, from outside the die edge over
# the pin, one layer spacing wider than the pin on either side and running one end-of-line spacing
# past its inner end, so a wire from outside can land on the pin while the top's wires beside it
# stay covered. Within that channel the top has only the pin's own net, since its router kept
# every other shape a spacing away from the pin. make handoff-check compares what is left open with
# the final DEF.
#
# The obstructions keep the router's extent, 23 nm past the north and south edges, because the
# row rails and their via stacks straddle those edges. M9 holds nothing but the supply straps,
# which are the top's supply pins, so its obstruction is dropped and the straps stay open.
lassign $argv source target tech_lef

# LAYER RULES
set channel [open $tech_lef]
set name ""
foreach line [split [read $channel] \n] {
  if {[regexp {^LAYER (\S+)} $line -> name]} {
    set routing 0
  } elseif {[regexp {^END (\S+)} $line -> ended] && $ended eq $name} {
    set name ""
  } elseif {$name eq ""} {
    continue
  }
  if {[regexp {^\s*TYPE ROUTING ;} $line]} {
    set routing 1
  }
  if {$routing} {
    regexp {^\s*WIDTH (\S+) ;} $line -> width($name)
    regexp {^\s*SPACING (\S+) ;} $line -> spacing($name)
    regexp {ENDOFLINE (\S+)} $line -> end_of_line($name)
  }
}
close $channel

set channel [open $source]
set lines [split [read $channel] \n]
close $channel
lassign [regexp -inline -line {^  SIZE (\S+) BY (\S+) ;} [join $lines \n]] -> die_width die_height
if {$die_width eq ""} {
  error "$source has no SIZE"
}

# SIGNAL PINS
set outside 1.0
set pin ""
set use ""
set openings {}
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    set use SIGNAL
    continue
  }
  if {[regexp {^  END } $line] || [regexp {^  OBS} $line]} {
    set pin ""
  }
  regexp {USE (\S+) ;} $line -> use
  regexp {LAYER (\S+) ;} $line -> layer
  if {$pin eq "" || $use ne "SIGNAL" || ![regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    continue
  }
  if {![info exists spacing($layer)]} {
    error "pin $pin is on $layer, which has no spacing in $tech_lef"
  }
  set side [expr {$spacing($layer)}]
  set depth [expr {[info exists end_of_line($layer)] ? max($spacing($layer), $end_of_line($layer)) : $spacing($layer)}]
  set depth [expr {ceil($depth * 1000 - 1e-6) / 1000}]
  set distances [list [list west $x0] [list east [expr {$die_width - $x1}]] [list south $y0] \
    [list north [expr {$die_height - $y1}]]]
  set edge [lindex [lsort -real -index 1 $distances] 0 0]
  switch $edge {
    west {set opening [list -$outside [expr {$y0 - $side}] [expr {$x1 + $depth}] [expr {$y1 + $side}]]}
    east {set opening [list [expr {$x0 - $depth}] [expr {$y0 - $side}] [expr {$die_width + $outside}] [expr {$y1 + $side}]]}
    south {set opening [list [expr {$x0 - $side}] -$outside [expr {$x1 + $side}] [expr {$y1 + $depth}]]}
    north {set opening [list [expr {$x0 - $side}] [expr {$y0 - $depth}] [expr {$x1 + $side}] [expr {$die_height + $outside}]]}
  }
  dict lappend openings $layer $opening
  incr pins_by_edge($edge,$layer)
}

# OBSTRUCTIONS
# Each layer's obstruction is the die less the openings on it, as rectangles: an opening splits
# every rectangle that it overlaps into the parts beside, below and above it.
proc subtract {rectangles opening} {
  lassign $opening ox0 oy0 ox1 oy1
  set result {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    if {$ox0 >= $x1 || $ox1 <= $x0 || $oy0 >= $y1 || $oy1 <= $y0} {
      lappend result $rectangle
      continue
    }
    set left [expr {max($x0, $ox0)}]
    set right [expr {min($x1, $ox1)}]
    foreach piece [list [list $x0 $y0 $left $y1] [list $right $y0 $x1 $y1] \
                        [list $left $y0 $right [expr {max($y0, $oy0)}]] [list $left [expr {min($y1, $oy1)}] $right $y1]] {
      lassign $piece px0 py0 px1 py1
      if {$px1 - $px0 > 1e-6 && $py1 - $py0 > 1e-6} {
        lappend result $piece
      }
    }
  }
  return $result
}

# The technology spaces an obstruction by its drawn width (USEMINSPACING OBS OFF), so a wire in a
# channel would need 72 nm from the channel's sides on M4, and no wire on the pin's track has it.
# The pin layers' obstructions are therefore spaced as minimum-width wires, which is what the top
# has beside its pins: its wide straps keep the pin placement's strap clearance of 0.25 um.
set output {}
set in_obstructions 0
set layer ""
set written 0
foreach line $lines {
  if {[regexp {^  OBS} $line]} {
    set in_obstructions 1
    lappend output $line
    continue
  }
  if {$in_obstructions && [regexp {^  END} $line]} {
    set in_obstructions 0
  }
  if {!$in_obstructions} {
    lappend output $line
    continue
  }
  if {[regexp {^(\s*)LAYER (\S+) ;} $line -> indent layer]} {
    if {[dict exists $openings $layer]} {
      lappend output "${indent}LAYER $layer DESIGNRULEWIDTH $width($layer) ;"
    } elseif {$layer ne "M9"} {
      lappend output $line
    }
    continue
  }
  if {![regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
    error "unexpected line in the obstructions: $line"
  }
  if {$layer eq "M9"} {
    continue
  }
  if {[incr seen($layer)] > 1} {
    error "$layer has more than one obstruction, so the abstract was not written over whole layers"
  }
  set rectangles [list [list $x0 $y0 $x1 $y1]]
  if {[dict exists $openings $layer]} {
    foreach opening [lsort -real -index 1 [lsort -real -index 0 [dict get $openings $layer]]] {
      set rectangles [subtract $rectangles $opening]
    }
  }
  foreach rectangle $rectangles {
    lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$rectangle]
    incr written
  }
}

foreach layer [dict keys $openings] {
  if {![info exists seen($layer)]} {
    error "pins on $layer, which the router's abstract does not obstruct"
  }
}

set channel [open $target w]
puts -nonewline $channel [join $output \n]
close $channel
set counts {}
set total 0
foreach key [lsort [array names pins_by_edge]] {
  lassign [split $key ,] edge layer
  lappend counts "$pins_by_edge($key) $layer $edge"
  incr total $pins_by_edge($key)
}
puts "Abstract: channels to $total signal pins ([join $counts {, }]), $written obstruction rectangles"
