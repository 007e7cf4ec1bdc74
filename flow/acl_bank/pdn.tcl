source [file join [file dirname [info script]] .. common.tcl]

read_libraries
read_db $build/1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The straps repeat with the pairs of SRAMs, so that none falls on an SRAM's edge.
set origins {}
foreach inst [macro_instances] {
  lappend origins [[$inst getBBox] xMin]
}
set origins [lsort -integer -unique $origins]
set pair_pitch [expr {double([lindex $origins 2] - [lindex $origins 0]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set strap_pitch [expr {$pair_pitch / $straps_per_pair}]

# CORE GRID
# M1 and M2 rails under the cells, M5 straps over the whole bank, SRAMs included. The straps are
# the bank's power pins, so the top reaches them from M6. The M2 rail halves the resistance along
# a row to the next strap, where the leaf clock buffers at the SRAM row's foot draw most, and its
# V1 cuts lie inside the M2 rail, clear of the corner spacing rule between bare V1 cuts.
define_pdn_grid -name core -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# SRAM GRID
# The SRAMs' supply stripes run east to west on M4, under the M5 straps.
define_pdn_grid -name sram -macro -cells $macro_masters -halo [list $halo_pin_edge $halo_south $halo_pin_edge 0]
add_pdn_connect -grid sram -layers [list M4 $strap_layer]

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
# Each pair's key bytes and its scan chain enter under its column; the shared maintenance data,
# the return vector, the counters, the clock and the controls sit in the middle of the south edge.
# The pins are placed once the straps stand, and keep clear of them, since the straps run to the
# south edge on the pins' own layer.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set srams [lsort -integer -index 1 [lmap inst [macro_instances] { list $inst [[$inst getBBox] xMin] }]]
set pair 0
foreach {west east} $srams {
  set centre [expr {([[[lindex $west 0] getBBox] xMax] + [[[lindex $east 0] getBBox] xMin]) / 2.0 / $micron}]
  set names {}
  for {set bit [expr {16 * $pair}]} {$bit < 16 * $pair + 16} {incr bit} {
    lappend names "req_key\[$bit\]"
  }
  lappend names [lindex $scan_inputs $pair] [lindex $scan_outputs $pair]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $pin_edge [expr {$centre - 12}] [expr {$centre + 12}]]
  incr pair
}
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n req_valid mnt_* ret_* cnt_* scan_en test_mode}] \
  -region [format "%s:%.2f-%.2f" $pin_edge [expr {$middle - 50}] [expr {$middle + 50}]]

set excluded {-exclude left:* -exclude right:* -exclude top:*}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq $pin_layer_vertical
          && [$wire yMin] == [$die yMin]} {
        lappend excluded -exclude [format "%s:%.3f-%.3f" $pin_edge \
          [expr {double([$wire xMin]) / $micron - $pin_strap_clearance}] [expr {double([$wire xMax]) / $micron + $pin_strap_clearance}]]
      }
    }
  }
}
if {[info exists pin_plan]} {
  place_planned_pins $pin_plan
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$excluded
}

save_stage 2_pdn
