source [file join [file dirname [info script]] .. common.tcl]

load_stage 3_scan
set block [ord::get_db_block]

# REGION MEMBERS
# Each region holds its own cells only, and others may share it, so repair and clock buffers stay
# free. The centre takes the named cells that the edge regions leave.
foreach {name patterns} [list ingress $ingress_cells egress $egress_cells centre $centre_cells] {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    error "the floorplan has no region $name"
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} continue
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "region $name: no cell matches $patterns"
  }
  puts "Region $name: $count cells"
}

save_stage 3_scan
