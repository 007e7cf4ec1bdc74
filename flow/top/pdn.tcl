source [file join [file dirname [info script]] .. common.tcl]

read_libraries
read_db $build/1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

proc add_straps {layer strap args} {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$args
}

# M6 OFFSET
# The M6 straps run across the banks' pin edges, where the router reaches the M5 pins from M6.
# Their offset is the one on the M6 track grid that keeps each pair of straps furthest from every
# bank edge that holds pins.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set pin_edges {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$term getBBox]
    foreach edge [list [$box yMin] [$box yMax]] {
      if {abs([$pin yCenter] - $edge) < $micron} {
        lappend pin_edges [expr {double($edge) / $micron}]
      }
    }
  }
}
set pin_edges [lsort -unique -real $pin_edges]
lassign $m6_strap width spacing pitch

# The bank's abstract cuts its supply straps into pieces of the pitch that the top feeds them at,
# besides the short shapes at its edges.
set bank_master [[lindex [macro_instances] 0] getMaster]
set bank_height [expr {double([$bank_master getHeight]) / $micron}]
set pieces 0
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getName] ne "VDD"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M5" && [$box xMin] == [[lindex [$mpin getGeometry] 0] xMin]
          && [$box getDY] > $micron} {
        incr pieces
      }
    }
  }
}
if {$pieces != max(1, round($bank_height / $pitch))} {
  error "the bank's abstract has $pieces supply pieces a strap, and the M6 pitch of $pitch um asks for [expr {max(1, round($bank_height / $pitch))}]"
}
set band [expr {2 * $width + $spacing}]
set best_clearance -1
for {set offset 0.0} {$offset < $pitch} {set offset [expr {$offset + $m6_track_pitch}]} {
  set clearance $pitch
  foreach edge $pin_edges {
    set phase [expr {fmod($edge - $offset, $pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $pitch}]
    }
    set clearance [expr {min($clearance, $phase < $band ? 0 : min($phase - $band, $pitch - $phase))}]
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set best_offset $offset
  }
}
lset m6_strap 3 $best_offset
puts [format "M6 strap offset %.3f um, %.3f um clear of the bank pin edges at %s" $best_offset $best_clearance $pin_edges]

# CORE GRID
# Rails on M1 and M2 under the top's rows, M5 straps in the rows between the banks, M6 and M7 over
# the whole die, and M8 and M9 for the bumps. The M9 straps are the top's supply pins.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_straps M5 $m5_strap
add_straps M6 $m6_strap
add_straps M7 $m7_strap
foreach layer {M8 M9} {
  foreach {net centre} [list VSS $bump_offset VDD [expr {$bump_offset + $bump_pitch / 2}]] {
    for {set finger 0} {$finger < $top_fingers} {incr finger} {
      set offset [expr {$centre + ($finger - ($top_fingers - 1) / 2.0) * $top_finger_pitch}]
      add_pdn_stripe -grid core -layer $layer -nets $net -width $top_finger_width -pitch $bump_pitch -offset $offset \
        -extend_to_boundary
    }
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6, V7 and V8 arrays stand closer than the deck's cut spacing, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# BANK GRID
# The banks' M5 straps are their supply pins, joined where the top's M6 straps cross them.
define_pdn_grid -name banks -macro -cells $macro_masters -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# Every supply pin on its net and every piece of each net joined.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/2_pdn_$net.rpt
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      error "[$inst getName]/[[$term getMTerm] getName] is on no supply net"
    }
  }
}

# PINS
# West inputs face the ingress strip and the channel below it, east outputs the egress strip, and
# APB, clocks, resets and test ports come in on the south edge under the south middle bank. The
# pins are placed once the straps stand, clear of those that reach the die's edge on a pin layer,
# and a track apart, so that the vias beside them keep their spacing.
proc region_box {name} {
  global block micron
  set box [lindex [[$block findRegion $name] getBoundaries] 0]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $micron} }
}
lassign [region_box ingress] - west_low - west_high
lassign [region_box egress] - east_low - east_high
lassign [region_box centre] south_low - south_high -
set floor 0.0
foreach inst [macro_instances] {
  set top [expr {double([[$inst getBBox] yMax]) / $micron}]
  if {$top <= $west_low} {
    set floor [expr {max($floor, $top)}]
  }
}
set west_low $floor
set_io_pin_constraint -pin_names [get_ports $west_pins] -region [format "left:%.3f-%.3f" $west_low $west_high]
set_io_pin_constraint -pin_names [get_ports $east_pins] -region [format "right:%.3f-%.3f" $east_low $east_high]
set_io_pin_constraint -pin_names [get_ports $south_pins] -region [format "bottom:%.3f-%.3f" $south_low $south_high]

# The clock enters at the middle of the south edge, the point of that edge nearest to all eight
# bank clock pins and the centre's registers.
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $micron}]
set_io_pin_constraint -pin_names [get_ports $clock_entry_pins] \
  -region [format "bottom:%.3f-%.3f" [expr {$die_middle - $clock_entry_span / 2}] [expr {$die_middle + $clock_entry_span / 2}]]

set die [$block getDieArea]
set excluded {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq "NULL"} continue
      set layer [[$wire getTechLayer] getName]
      set low_x [expr {double([$wire xMin]) / $micron - $pin_strap_clearance}]
      set high_x [expr {double([$wire xMax]) / $micron + $pin_strap_clearance}]
      set low_y [expr {double([$wire yMin]) / $micron - $pin_strap_clearance}]
      set high_y [expr {double([$wire yMax]) / $micron + $pin_strap_clearance}]
      if {$layer in $pin_layers_horizontal && [$wire xMin] == [$die xMin]} {
        lappend excluded [format "left:%.3f-%.3f" $low_y $high_y]
      }
      if {$layer in $pin_layers_horizontal && [$wire xMax] == [$die xMax]} {
        lappend excluded [format "right:%.3f-%.3f" $low_y $high_y]
      }
      if {$layer in $pin_layers_vertical && [$wire yMin] == [$die yMin]} {
        lappend excluded [format "bottom:%.3f-%.3f" $low_x $high_x]
      }
    }
  }
}
set exclusions {}
foreach interval [lsort -unique $excluded] {
  lappend exclusions -exclude $interval
}
if {[info exists pin_plan]} {
  place_planned_pins $pin_plan
} else {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks \
    {*}$exclusions
}

save_stage 2_pdn
