source [file join [file dirname [info script]] .. flow common.tcl]

load_stage 6_place
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

# LISTED MISSES
# A target missed on purpose stands in signoff/pending as DESIGN-floorplan-CHECK with its reason. It is
# then reported open, not failed; a listed target that is met fails, so the row gets removed.
set listed {}
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  while {[gets $pending line] >= 0} {
    if {[regexp "^${design}-floorplan-(\\S+)\\s" $line -> check]} {
      lappend listed $check
    }
  }
  close $pending
}

proc result {name passed detail} {
  global failures listed
  set key [string map {" " "-"} $name]
  if {$key in $listed} {
    set word [expr {$passed ? "FAIL" : "open"}]
    if {$passed} {
      set detail "$detail; met, but listed as a miss in signoff/pending"
      incr failures
    }
  } else {
    set word [expr {$passed ? "pass" : "FAIL"}]
    if {!$passed} {
      incr failures
    }
  }
  puts [format "%-14s %-4s %s" $name $word $detail]
}

# UTILIZATION
# Cell area of the synthesized netlist with every flop as its scan twin, over the rows left
# beside the SRAMs and their keep-outs.
set cell_area 0.0
set netlist [open $::env(FLOW_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+(\S+)\s+\S+\s+\($} $line -> name] && [set master [$db findMaster $name]] ne "NULL"
      && ![$master isBlock]} {
    set master [scan_twin $master]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
}
close $netlist
set row_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight] / $micron / $micron}]
}
set utilization [expr {$cell_area / $row_area}]
result utilization [expr {abs($utilization - $target_utilization) <= 0.01}] \
  [format "%.1f%% (%.1f um2 over %.1f um2), target %.1f%% within one point" \
     [expr {100 * $utilization}] $cell_area $row_area [expr {100 * $target_utilization}]]

# SRAM ROW
# The SRAM's signal pins lie on its west edge in R0. MY and R180 turn that edge to the east, R0 and
# MX keep it west; every check below takes the pin side from here.
proc pins_east {orientation} {
  switch -- $orientation {
    MY - R180 { return 1 }
    R0 - MX { return 0 }
    default { error "SRAM orientation $orientation: pin side not defined" }
  }
}

# Pairs face each other across their column: the west partner's pins east, the east partner's pins
# west, as the settings place them.
set srams [lsort -integer -index 1 [lmap inst [macro_instances] { list $inst [[$inst getBBox] xMin] }]]
set orientations [lmap entry $srams { [lindex $entry 0] getOrient }]
set facing 1
foreach {west east} $orientations {
  if {![pins_east $west] || [pins_east $east]} {
    set facing 0
  }
}
result orientation [expr {$facing && $orientations eq [lrepeat 4 {*}$sram_orientations]}] $orientations
set columns {}
foreach {west east} $srams {
  lappend columns [expr {double([[[lindex $east 0] getBBox] xMin] - [[[lindex $west 0] getBBox] xMax]) / $micron}]
}
set column_ok [expr {[llength $columns] == 4}]
foreach width $columns {
  if {abs($width - $column_width) > 0.1} {
    set column_ok 0
  }
}
result columns $column_ok [format "widths %s um, setting %.2f" [lmap width $columns { format %.3f $width }] $column_width]

# KEEP-OUTS
# No row within the halo of an SRAM's pin edge or south edge.
set intruders 0
foreach entry $srams {
  set box [[lindex $entry 0] getBBox]
  set pin_east [pins_east [[lindex $entry 0] getOrient]]
  set x0 [expr {[$box xMin] - ($pin_east ? 0 : int($halo_pin_edge * $micron))}]
  set x1 [expr {[$box xMax] + ($pin_east ? int($halo_pin_edge * $micron) : 0)}]
  set y0 [expr {[$box yMin] - int($halo_south * $micron)}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < [$box yMax] && [$rbox yMax] > $y0} {
      incr intruders
    }
  }
}
result keep-outs [expr {$intruders == 0}] "$intruders rows inside a halo of $halo_pin_edge um (pin edge) and $halo_south um (south)"

# COLUMN FENCES
# Every register of a pair lies in its own column. Repair buffers that carry a pair's name may
# stand outside, beside the loads they were placed for.
set strays {}
set fenced 0
for {set pair 0} {$pair < 4} {incr pair} {
  set region [$block findRegion "column_$pair"]
  set fence [lindex [$region getBoundaries] 0]
  foreach inst [$block getInsts] {
    if {![regexp "^g_pair\\\\?\\\[$pair\\\\?\\\]\\." [$inst getName]]} continue
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] || [$box yMin] < [$fence yMin]
        || [$box yMax] > [$fence yMax]} {
      lappend strays [$inst getName]
    } else {
      incr fenced
    }
  }
}
result fences [expr {[llength $strays] == 0 && $fenced > 0}] \
  "$fenced pair registers in their columns, [llength $strays] outside [lrange $strays 0 2]"

# PINS
set misplaced {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] != [$die yMin] || [[$box getTechLayer] getName] ne $pin_layer_vertical} {
        lappend misplaced [$term getName]
      }
    }
  }
}
result pins [expr {[llength $misplaced] == 0}] "signal pins off the $pin_edge edge or $pin_layer_vertical: [llength $misplaced] [lrange $misplaced 0 4]"

# ROUTING LAYERS
set top_level [[[$db getTech] findLayer $max_routing_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]/[$layer getName]
      }
    }
  }
}
result layers [expr {$max_routing_layer eq "M5" && $strap_layer eq "M5" && [llength $high] == 0}] \
  "signal M2 to $max_routing_layer, supply up to $strap_layer, [llength [lsort -unique $high]] supply nets above"

# SCAN CHAINS
# Each chain runs from its input port through SI and QN to its output port, in one clock domain.
set domain_of {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}
# The next SI pin or port on a chain net, through buffers and inverters that repair added.
proc chain_next {net output {depth 0}} {
  if {$depth > 6} {
    return ""
  }
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} {
      return [$term getInst]
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getName] eq $output} {
      return $output
    }
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$term isInputSignal] && [regexp {^(BUF|INV)x} [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"
            && [set found [chain_next [$out getNet] $output [expr {$depth + 1}]]] ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

foreach input $scan_inputs output $scan_outputs clock $scan_clocks {
  set net [[$block findBTerm $input] getNet]
  set length 0
  set domains {}
  set end ""
  set last ""
  while {$end eq ""} {
    set next [chain_next $net $output]
    if {$next eq $output || $next eq ""} {
      set end [expr {$next eq "" ? "a break" : $output}]
      break
    }
    set name [$next getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      set end "a loop"
      break
    }
    dict set scan_flops $name 1
    lappend domains [dict get $domain_of $name]
    set last $name
    set net [[$next findITerm QN] getNet]
    incr length
  }
  set domains [lsort -unique $domains]
  if {$end eq $output && [lsearch -glob $scan_not_last $last] >= 0} {
    set end "a synchronizer's first stage"
  }
  result chain [expr {$end eq $output && $length <= $scan_chain_limit && $domains eq [list $clock]}] \
    "$input to $end, $length flops (at most $scan_chain_limit), clocks $domains"
}
set left [llength [lmap {name seen} $scan_flops { if {$seen} continue; set name }]]
result "scan flops" [expr {$left == 0}] "[dict size $scan_flops] flops, $left outside every chain"

if {$failures} {
  error "$failures floorplan or scan targets missed"
}
