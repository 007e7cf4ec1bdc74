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
# M1 rails under the cells, M5 straps over the whole bank, SRAMs included. The straps are the
# bank's power pins, so the top reaches them from M6.
define_pdn_grid -name core -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list M1 $strap_layer]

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

save_stage 2_pdn
