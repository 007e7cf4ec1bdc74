# WAYS INTO THE PINS
# Laid by hand before routing, as fixed wire of each pin's net. "via" puts the library's V4 on
# the pin itself. "stub" runs an M4 wire from the pin out across its pin edge by the given
# reach and puts the V4 at its end, in the keep-out. "landing" puts a V4 of the design's own on
# the pin edge, whose M4 is the pin's width and reaches out of the macro far enough for the M4
# minimum area, so that no M4 but the pin lies inside the macro.

# A V4 of the design's own for a pin on a south (sign -1) or north (sign 1) edge, its shapes in
# database units about the pin's centre: the cut straddles the edge with 11 nm of M4 beyond it
# along the pin, none across, as the cut's enclosure rule allows.
proc pin_edge_via {name sign} {
  set tech [[ord::get_db] getTech]
  set via [odb::dbVia_create [ord::get_db_block] $name]
  foreach {layer x1 y1 x2 y2} {M4 -12 -72 12 12 V4 -12 -25 12 -1 M5 -12 -36 12 10} {
    if {$sign > 0} {
      lassign [list [expr {-$y2}] [expr {-$y1}]] y1 y2
    }
    odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  return $via
}

proc add_pin_stubs {style reach} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m4 [$tech findLayer M4]
  set via [$tech findVia VIA45]
  if {$style eq "landing"} {
    set edge_vias [list [pin_edge_via PIN_EDGE_SOUTH -1] [pin_edge_via PIN_EDGE_NORTH 1]]
  }
  set micron [$block getDbUnitsPerMicron]
  set reach [expr {$style eq "stub" ? round($reach * $micron) : 0}]
  set count 0
  set stubs {}
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] && ![$term isOutputSignal]} continue
      set net [$term getNet]
      if {$net eq "NULL"} continue
      set pin [$term getBBox]
      set x [$pin xCenter]
      set y [$pin yCenter]
      if {[$pin yMin] == [$box yMin]} {
        set y_out [expr {$y - $reach}]
        set edge 0
      } elseif {[$pin yMax] == [$box yMax]} {
        set y_out [expr {$y + $reach}]
        set edge 1
      } else {
        error "[$inst getName]/[[$term getMTerm] getName] is not on a horizontal edge"
      }
      dict lappend stubs $net [list $x $y $y_out $edge]
      incr count
    }
  }
  # A net with several SRAM pins (the clock) gets one path a pin in its one wire.
  dict for {net points} $stubs {
    if {[$net getWire] ne "NULL"} {
      error "[$net getName] has wire already"
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach point $points {
      lassign $point x y y_out edge
      $encoder newPath $m4 FIXED
      $encoder addPoint $x $y
      if {$style eq "landing"} {
        $encoder addVia [lindex $edge_vias $edge]
        continue
      }
      if {$reach != 0} {
        $encoder addPoint $x $y_out
      }
      $encoder addTechVia $via
    }
    $encoder end
  }
  puts "Pins given a way in by hand ($style): $count"
}
