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

# CORE GRID
# Rails on M1 and M2 under the top's rows, M5 straps in the rows between the banks, M6 and M7 over
# the whole die, and M8 and M9 for the bumps. The M9 straps are the top's supply pins.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_straps M5 $m5_strap
add_straps M6 $m6_strap
add_straps M7 $m7_strap
add_straps M8 $m8_strap -extend_to_boundary
add_straps M9 $m9_strap -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays stand closer than the deck's cut spacing, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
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

save_stage 2_pdn
