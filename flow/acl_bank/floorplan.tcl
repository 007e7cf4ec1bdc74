source [file join [file dirname [info script]] .. common.tcl]

# NETLIST
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints $flow_sdc
require_constrained

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::micron} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# SCAN NETLIST AREA
# The outline is sized for the netlist after the scan swap, so each flop counts with its twin's area.
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set master [scan_twin $master]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cell_count
}

# SRAMS
# g_sram[s] reads key byte s. Pair p holds SRAMs 2p (mirrored, pins east) and 2p+1 (pins west)
# on either side of its logic column.
set srams [dict create]
foreach inst [macro_instances] {
  if {![regexp {g_sram\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    error "[$inst getName]: no SRAM index in the name"
  }
  dict set srams $index $inst
}
if {[dict size $srams] != 8} {
  error "expected eight SRAMs, found [dict size $srams]"
}
set sram_master [[dict get $srams 0] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

# OUTLINE
# Width: four pairs of SRAMs with their columns. Height: the SRAM row on the north edge over a
# strip of rows on the south edge. Utilization is the scan netlist's cell area over the rows left
# beside the SRAMs and keep-outs. The strip gets as many rows as bring it nearest its target. The
# columns keep the width that their wires need at the foot, so a netlist too small for them leaves
# the bank under its target, and the check reports it.
foreach library [$db getLibs] {
  if {[set found [$library findSite $site]] ne "NULL"} {
    set site_master $found
  }
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
set column [snap_down $column_width $site_width]
set pair_pitch [expr {2 * $sram_width + $column}]
set die_width [snap_up [expr {4 * $pair_pitch}] $site_width]

# An SRAM's pins sit a quarter of the M4 pitch above the pitch grid, so an SRAM mirrored north
# to south sits half a pitch off it to keep its pins on the tracks.
lassign $sram_orientations even_orientation odd_orientation
set sram_track_shift [expr {$even_orientation in {MX R180} ? $macro_track_step_y / 2 : 0.0}]

set best {}
foreach halo [list $halo_pin_edge] {
  set column_sites [expr {int(floor(($column - 2 * $halo) / $site_width + 1e-9))}]
  for {set strip_rows $strip_min_rows} {$strip_rows < 100} {incr strip_rows} {
    set sram_y [expr {[snap_up [expr {$core_margin + $strip_rows * $row_height + $halo_south}] $macro_track_step_y] + $sram_track_shift}]
    set core_height [snap_up [expr {$sram_y + $sram_height - $core_margin}] $row_height]
    set die_height [expr {$core_height + 2 * $core_margin}]
    set column_rows [expr {int(round($core_height / $row_height)) - $strip_rows}]
    set free_area [expr {$strip_rows * $row_height * $die_width
                         + 4 * $column_rows * $row_height * $column_sites * $site_width}]
    set utilization [expr {$cell_area / $free_area}]
    if {$best eq "" || abs($utilization - $target_utilization) < abs([lindex $best 0] - $target_utilization)} {
      set best [list $utilization $halo $strip_rows $sram_y $core_height $die_height $free_area]
    }
  }
  if {abs([lindex $best 0] - $target_utilization) < 0.005} break
}
lassign $best utilization halo_pin_edge strip_rows sram_y core_height die_height free_area
set sram_area [expr {8 * $sram_width * $sram_height}]
set core_area [expr {$die_width * $core_height}]
puts [format "Outline: %.3f x %.3f um, core %.1f um2" $die_width $die_height $core_area]
puts [format "SRAMs: %.1f um2; keep-outs and slivers: %.1f um2; free rows: %.1f um2" \
        $sram_area [expr {$core_area - $sram_area - $free_area}] $free_area]
puts [format "Scan netlist: %d cells, %.1f um2; utilization %.1f%% (target %.1f%%)" \
        $cell_count $cell_area [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
puts [format "Strip: %d rows (%.2f um); logic columns %.3f um, keep-out %.3f um at the pin edges" \
        $strip_rows [expr {$strip_rows * $row_height}] $column $halo_pin_edge]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACRO PLACEMENT
dict for {index inst} $srams {
  set pair [expr {$index / 2}]
  if {$index % 2 == 0} {
    set x [expr {$pair * $pair_pitch}]
    set orientation $even_orientation
  } else {
    set x [expr {$pair * $pair_pitch + $sram_width + $column}]
    set orientation $odd_orientation
  }
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# NORTH SLIVER
# The sliver between the SRAMs' top edge and the die edge is closed to horizontal wires. It holds
# a few tracks only, and the router otherwise sends the top bits over it from column to column,
# where the detailed router cannot follow. Each obstruction stops short of the SRAM's corners, so
# that a wire onto a pin just under the top edge keeps its end-of-line spacing.
set tech [$db getTech]
set inset [expr {round($sliver_inset * $micron)}]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  foreach layer {M2 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] + $inset}] [$box yMax] \
      [expr {[$box xMax] - $inset}] [expr {round($die_height * $micron)}]
  }
}

# PAIR COLUMNS
# Each pair's decoders and E4 registers are held to the rows of its own column, next to the pins
# of its two SRAMs, so that only the pair's result bus leaves the column.
for {set pair 0} {$pair < 4} {incr pair} {
  set x_low [expr {$pair * $pair_pitch + $sram_width + $halo_pin_edge}]
  set x_high [expr {$pair * $pair_pitch + $sram_width + $column - $halo_pin_edge}]
  set region [odb::dbRegion_create $block "column_$pair"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x_low * $micron)}] [expr {round(($sram_y - $halo_south) * $micron)}] \
    [expr {round($x_high * $micron)}] [expr {round(($sram_y + $sram_height) * $micron)}]
  set group [odb::dbGroup_create $region "column_$pair"]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp "^g_pair\\\\?\\\[$pair\\\\?\\\]\\.u_pair/" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no cells of pair $pair found for its column"
  }
  puts "Column $pair: $members cells"
}

# Every SRAM inside the die, on the grid and clear of the others.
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
      error "[$inst getName] overlaps another SRAM"
    }
  }
  lappend placed $box
}

# KEEP-OUTS AND TAPS
# Rows are cut round each SRAM, and the rows of the narrow columns keep their pieces.
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $halo_pin_edge -halo_width_y $halo_south -row_min_width 0

# Any row piece that the cut left without a tap gets one in its middle.
set tap [$db findMaster $tap_master]
set tap_sites [expr {[$tap getWidth] / [$site_master getWidth]}]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lappend tapped [$inst getBBox]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  foreach other $tapped {
    if {[$other yMin] == [$box yMin] && [$other xMin] >= [$box xMin] && [$other xMax] <= [$box xMax]} {
      set has_tap 1
      break
    }
  }
  if {$has_tap} continue
  set offset [expr {(([$row getSiteCount] - $tap_sites) / 2) * [$site_master getWidth]}]
  set inst [odb::dbInst_create $block $tap "TAP_PIECE_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[$box xMin] + $offset}] [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
puts "Taps added to row pieces: $added"

set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [$row getSiteCount] * $site_width * $row_height}]
}
puts [format "Rows after the cut: %.1f um2, utilization %.1f%%" $row_area [expr {100 * $cell_area / $row_area}]]

save_stage 1_floorplan
