source [file join [file dirname [info script]] .. common.tcl]

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints $flow_sdc

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc dbu {value} { expr {round($value * $::micron)} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

set sram_height 16.72
set row_height 0.27
set channel_bottom [snap_up [expr {$sram_height + $halo_pin_edge}] $row_height]
set channel_top [expr {$channel_bottom + $channel_rows * $row_height}]
set north_y [snap_up [expr {$channel_top + $halo_pin_edge}] 0.048]
set die_height [expr {$north_y + $sram_height}]
puts [format "Outline: %.3f x %.3f um; channel %.2f to %.2f um (%d rows); keep-outs %.3f and %.3f um" \
        $die_width $die_height $channel_bottom $channel_top $channel_rows \
        [expr {$channel_bottom - $sram_height}] [expr {$north_y - $channel_top}]]

# The core is the channel, so rows exist only there.
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $channel_bottom $die_width $channel_top]
source $platform/openRoad/make_tracks.tcl

# SRAMS
# g_sram[0] and [1] face each other in the west half, [2] and [3] in the east half; the even one
# is in the north row. A turned SRAM's pins are reached on their own layer: each pin's centre
# must lie on an M4 track (y) and an M5 track (x). Each SRAM is moved up and east from its
# nominal place to the nearest point that puts its first pin there.
set tech [[ord::get_db] getTech]
proc track_grid {layer axis} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  return [list $origin $step]
}
proc to_track {value grid} {
  lassign $grid origin step
  set offset [expr {($value - $origin) % $step}]
  expr {$offset == 0 ? 0 : $step - $offset}
}
foreach inst [macro_instances] {
  regexp {g_sram\\?\[([0-9]+)\\?\]} [$inst getName] -> index
  set x [expr {($index / 2) * 84.0}]
  if {$index % 2 == 0} {
    set orientation [dict get $sram_orientations north]
    set y $north_y
  } else {
    set orientation [dict get $sram_orientations south]
    set y 0.0
  }
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  set pin [[$inst findITerm {rd_out[0]}] getBBox]
  set dx [to_track [$pin xCenter] [track_grid M5 x]]
  set dy [to_track [$pin yCenter] [track_grid M4 y]]
  $inst setLocation [expr {[dbu $x] + $dx}] [expr {[dbu $y] + $dy}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "SRAM %d: %s at (%.3f, %.3f) to (%.3f, %.3f)" $index $orientation \
          [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
          [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}

# ALIGNMENT
# Each signal pin's centre on an M5 track in x and an M4 track in y, and every pin facing its partner's at the same x.
lassign [track_grid M5 x] m5_origin m5_pitch
lassign [track_grid M4 y] m4_origin m4_pitch
set off_track 0
set unmatched 0
foreach inst [macro_instances] {
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] && ![$term isOutputSignal]} continue
    set box [$term getBBox]
    if {([$box xCenter] - $m5_origin) % $m5_pitch != 0 || ([$box yCenter] - $m4_origin) % $m4_pitch != 0} {
      incr off_track
    }
  }
}
set by_index {}
foreach inst [macro_instances] {
  regexp {g_sram\\?\[([0-9]+)\\?\]} [$inst getName] -> index
  dict set by_index $index $inst
}
foreach {a b} {0 1 2 3} {
  set ia [dict get $by_index $a]
  set ib [dict get $by_index $b]
  foreach term [$ia getITerms] {
    set name [[$term getMTerm] getName]
    if {$name in {VDD VSS}} continue
    if {[[$term getBBox] xCenter] != [[[$ib findITerm $name] getBBox] xCenter]} {
      incr unmatched
    }
  }
}
puts "Alignment: $off_track signal pins off the M4 or M5 tracks, $unmatched facing pins at different x"
if {$off_track || $unmatched} {
  error "turned SRAMs are not aligned"
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x 0 -halo_width_y 0

# PINS
# The ports enter the channel from the west and east edges on M4.
set_io_pin_constraint -pin_names {clk rst_n din} -region [format "left:%.2f-%.2f" $channel_bottom $channel_top]
set_io_pin_constraint -pin_names [get_ports {sig_w*}] -region [format "left:%.2f-%.2f" $channel_bottom $channel_top]
set_io_pin_constraint -pin_names [get_ports {sig_e*}] -region [format "right:%.2f-%.2f" $channel_bottom $channel_top]
place_pins -hor_layers M4 -ver_layers M5

save_stage 1_floorplan
