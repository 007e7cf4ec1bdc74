source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/2_pdn.odb
set block [ord::get_db_block]

# SCAN FLOPS
# Each flop is rebuilt as its scan twin under the same name, with D, CLK and QN on their nets and
# SE on the scan enable. SI stays open until the chains are stitched by location after placement.
# The twin joins the flop's group, since a new instance belongs to no fence.
set enable [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -glob $scan_excluded $name] >= 0} continue
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin eq $master} continue
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  [$inst findITerm SE] connect $enable
  incr swapped
}
global_connect
puts "Scan flops: $swapped"

# Every flop left is a scan flop or one excluded by name.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL" && [$master findMTerm SI] eq "NULL"
      && [lsearch -glob $scan_excluded [$inst getName]] < 0} {
    error "[$inst getName] ([$master getName]) stays out of scan"
  }
}

save_stage 3_scan
