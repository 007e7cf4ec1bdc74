source [file join [file dirname [info script]] .. common.tcl]

read_libraries
read_db $build/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CHANNEL AND TOP STRAPS
# M1 and M2 rails under the cells and M5 straps over the channel's rows; M6 straps, where the top
# would put them, cross the SRAM rows and the channel.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch $channel_strap_pitch \
  -offset $channel_strap_offset
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -spacing 0.096 -pitch $top_strap_pitch \
  -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers [list M5 $top_strap_layer]

# SRAM ROWS
# The turned macro's M4 stripes run north to south, VSS and VDD alternating every 0.384 um, the
# westmost VSS stripe centred 0.24 um from the macro's west edge. An M5 strap lies over every
# eighth stripe of each net, with V4 along the overlap, and the top's M6 joins the straps.
set stripe_pitch 0.384
set pair_pitch [expr {2 * $sram_strap_stride * $stripe_pitch}]
define_pdn_grid -name sram -macro -cells $macro_masters -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width $strap_width -spacing [expr {$stripe_pitch - $strap_width}] \
  -pitch $pair_pitch -offset 0.624 -starts_with POWER
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_stripe -grid sram -layer $top_strap_layer -width $top_strap_width -spacing 0.096 -pitch $top_strap_pitch \
  -offset 1.0
add_pdn_connect -grid sram -layers [list M5 $top_strap_layer]

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/2_pdn_$net.rpt
}

save_stage 2_pdn
