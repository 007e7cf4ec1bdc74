source [file join [file dirname [info script]] .. common.tcl]

# NETLIST
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints $flow_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::micron} }
proc snap {value step} { expr {round($value / $step) * $step} }

# BANKS
set banks [dict create]
foreach inst [macro_instances] {
  if {![regexp {u_bank([0-9]+)$} [$inst getName] -> index]} {
    error "[$inst getName]: no bank index in the name"
  }
  dict set banks $index $inst
}
if {[dict size $banks] != [dict size $bank_places]} {
  error "expected [dict size $bank_places] banks, found [dict size $banks]"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

# OUTLINE
# Three columns of banks with their channels across; the height follows from the aspect ratio, and
# the middle row takes what the two outer rows and the channels leave.
foreach library [$db getLibs] {
  if {[set found [$library findSite $site]] ne "NULL"} {
    set site_master $found
  }
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
set channel_x [expr {$channel_sites * $site_width}]
set channel_y [expr {$channel_rows * $row_height}]
set margin_x [expr {$margin_sites * $site_width}]
set margin_y [expr {$margin_rows * $row_height}]

set die_width [expr {2 * $margin_x + 3 * $bank_width + 2 * $channel_x}]
set die_height [snap [expr {$die_width / $die_aspect}] $row_height]
set middle_height [expr {$die_height - 2 * $margin_y - 2 * $bank_height - 2 * $channel_y}]
if {$middle_height < $bank_height} {
  error "the middle row ([format %.2f $middle_height] um) is lower than a bank"
}

set column_x {}
for {set column 0} {$column < 3} {incr column} {
  lappend column_x [expr {$margin_x + $column * ($bank_width + $channel_x)}]
}
set middle_y [expr {$margin_y + $bank_height + $channel_y}]
set row_y [list $margin_y $middle_y [expr {$middle_y + $middle_height + $channel_y}]]
set strip_height [expr {$middle_height - $bank_height}]

puts [format "Die: %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "Channels: %.3f um between columns, %.3f um between rows" $channel_x $channel_y]
puts [format "Middle row: %.3f um, strips beside the west and east banks %.3f um" $middle_height $strip_height]

initialize_floorplan -site $site -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height"
source $platform/openRoad/make_tracks.tcl

# BANK PLACEMENT
# The west bank sits at the top of the middle row and the east bank at its foot. Each bank is
# moved by a fraction of a track pitch so that its M5 pins stand on the top's M5 tracks.
dict for {index place} $bank_places {
  lassign $place column row orientation
  set inst [dict get $banks $index]
  set x [lindex $column_x $column]
  set y [lindex $row_y $row]
  if {$row == 1 && $column == 0} {
    set y [expr {$middle_y + $strip_height}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-16s %-4s at %8.3f %8.3f" [$inst getName] $orientation [um [$box xMin]] [um [$box yMin]]]
}

# Every bank inside the die, on the grid and clear of the others.
set die [$block getDieArea]
set grid [[$db getTech] getManufacturingGrid]
set placed {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "[$inst getName] lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid || ![$inst isFixed]} {
    error "[$inst getName] is off the grid or not fixed"
  }
  foreach other $placed {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "[$inst getName] overlaps another bank"
    }
  }
  lappend placed $box
}

# PIN APPROACH
# A via dropped onto a bank pin from M6 lands beside the bank's own metal just above its pin row.
# A V5 keep-out over each bank's pin edge has the router reach the pins along M5 from the channel.
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set edges {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$term getBBox]
    foreach edge [list [$box yMin] [$box yMax]] {
      if {abs([$pin yCenter] - $edge) < $micron} {
        dict set edges $edge 1
      }
    }
  }
  set depth [expr {round($pin_approach_depth * $micron)}]
  foreach edge [dict keys $edges] {
    set inner [expr {$edge == [$box yMin] ? $edge + $depth : $edge - $depth}]
    odb::dbObstruction_create $block [[$db getTech] findLayer V5] [$box xMin] [expr {min($edge, $inner)}] \
      [$box xMax] [expr {max($edge, $inner)}]
  }
}

# KEEP-OUTS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $bank_halo -halo_width_y $bank_halo -row_min_width 0

# REGIONS
# The west input registers go to the strip beside the west bank at the die edge, the east output
# registers to the strip beside the east bank, and all other logic to the centre of the middle
# row. Cells join their regions after the scan swap, which rebuilds every flop.
proc make_region {name box} {
  global block micron
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { expr {round($value * $micron)} }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  puts [format "Region %-8s %8.3f %8.3f %8.3f %8.3f" $name {*}$box]
}

set west_strip [list $margin_x $middle_y [expr {$margin_x + $edge_region_width}] [expr {$middle_y + $strip_height}]]
set east_edge [expr {$die_width - $margin_x}]
set east_strip_y [expr {$middle_y + $bank_height}]
set east_strip [list [expr {$east_edge - $edge_region_width}] $east_strip_y $east_edge [expr {$east_strip_y + $strip_height}]]
set centre_x [lindex $column_x 1]
set centre [list $centre_x $middle_y [expr {$centre_x + $bank_width}] [expr {$middle_y + $middle_height}]]

make_region ingress $west_strip
make_region egress $east_strip
make_region centre $centre

# ROUTING STRIPS
# The rest of each strip carries the buses between an edge region and the centre, and the pins of
# the bank above or below it. Without a keep-out the placer parks the crossbar's gates there,
# halfway between the west input registers and the request registers. The keep-outs are soft, so
# that repair can still put buffers there.
proc keep_placement_out {box} {
  global block micron
  lassign [lmap value $box { expr {round($value * $micron)} }] x0 y0 x1 y1
  [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
  puts [format "Soft placement keep-out %8.3f %8.3f %8.3f %8.3f" {*}$box]
}
set column_east_edge [expr {[lindex $column_x 0] + $bank_width}]
keep_placement_out [list [lindex $west_strip 2] [lindex $west_strip 1] $column_east_edge [lindex $west_strip 3]]
keep_placement_out [list [lindex $column_x 2] [lindex $east_strip 1] [lindex $east_strip 0] [lindex $east_strip 3]]

save_stage 1_floorplan
