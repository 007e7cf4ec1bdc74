# Ways into the turned SRAMs' pins that the trial lays by hand before routing, as fixed wire of
# each pin's net: "via" puts a V4 on the pin itself; "stub" runs an M4 wire from the pin out
# across its pin edge by the given reach and puts the V4 at its end, in the keep-out.
proc add_pin_stubs {style reach} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m4 [$tech findLayer M4]
  set via [$tech findVia VIA45]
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
      } elseif {[$pin yMax] == [$box yMax]} {
        set y_out [expr {$y + $reach}]
      } else {
        error "[$inst getName]/[[$term getMTerm] getName] is not on a horizontal edge"
      }
      dict lappend stubs $net [list $x $y $y_out]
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
      lassign $point x y y_out
      $encoder newPath $m4 FIXED
      $encoder addPoint $x $y
      if {$reach != 0} {
        $encoder addPoint $x $y_out
      }
      $encoder addTechVia $via
    }
    $encoder end
  }
  puts "Pins given a way in by hand ($style): $count"
}
