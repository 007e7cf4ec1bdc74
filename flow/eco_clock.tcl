source [file join [file dirname [info script]] common.tcl]

# Clock pins are held to their slew limit at the typical corner, on the routed layout's own
# extraction. A leaf whose sinks are over the target gets its buffer one size up, or, where it is
# the largest already, a twin buffer on the same input net that takes the half of the sinks
# furthest from it. The touched nets are then routed again.
set ::clock_tree_built 1
read_libraries TT
read_db $build/10_route.odb
read_constraints $flow_sdc
source $platform/setRC.tcl
set_layers
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc read_extraction {} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/10_eco.spef
  read_spef $build/10_eco.spef
}

# Every load of a clock net that is not itself a clock buffer.
proc clock_sinks {} {
  global clock_buffers
  set sinks {}
  foreach net [get_nets clknet_*] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ni $clock_buffers} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc slow_sinks {target} {
  set found {}
  foreach pin [clock_sinks] {
    set slew [get_property $pin slew_max]
    if {$slew > $target} {
      lappend found [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

proc report_sinks {label sinks} {
  puts [format "%s: %d clock pins over %.0f ps at typical" $label [llength $sinks] $::clock_slew_target]
  foreach item [lrange $sinks 0 9] {
    puts [format "  %-60s %.1f ps" {*}$item]
  }
}

read_extraction
set before [slow_sinks $clock_slew_target]
report_sinks "Before" $before

# ROUNDS
# A twin takes half of a leaf's sinks, so a leaf that is far over the target can need another
# round, on the new extraction.
if {![info exists clock_eco_rounds]} {
  set clock_eco_rounds 1
}
set round 0
while {[llength $before] > 0 && $round < $clock_eco_rounds} {
  incr round

  # LEAVES OVER THE TARGET
  set leaves {}
  foreach item $before {
    set name [get_full_name [get_nets -of_objects [get_pins [lindex $item 0]]]]
    if {$name ni $leaves} {
      lappend leaves $name
    }
  }

  global_route -start_incremental
  set touched {}
  set moving {}
  set resized 0
  set twins 0
  set moved_leaves 0
  foreach name $leaves {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $clock_buffers $master]
    if {$index >= 0 && $index < [llength $clock_buffers] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffers [expr {$index + 1}]]]
      incr resized
      lappend touched $net [[$inst findITerm A] getNet]
      lappend moving $inst
      continue
    }

    # The sinks furthest from the buffer move to a twin placed at their centre.
    set origin [$inst getBBox]
    set loads {}
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "INPUT"} {
        set box [[$term getInst] getBBox]
        lappend loads [list $term [expr {abs([$box xCenter] - [$origin xCenter]) + abs([$box yCenter] - [$origin yCenter])}]]
      }
    }
    # A leaf with one sink left moves beside it.
    if {[llength $loads] < 2} {
      set box [[lindex $loads 0 0] getBBox]
      $inst setLocation [$box xCenter] [$box yCenter]
      $inst setPlacementStatus PLACED
      incr moved_leaves
      lappend touched $net [[$inst findITerm A] getNet]
      lappend moving $inst
      continue
    }
    set loads [lsort -integer -decreasing -index 1 $loads]
    set moved [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
    set input [[$inst findITerm A] getNet]
    set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_twin$round"]
    set twin_net [odb::dbNet_create $block "${name}_twin$round"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input
    [$twin findITerm Y] connect $twin_net
    set sum_x 0
    set sum_y 0
    foreach load $moved {
      set term [lindex $load 0]
      set box [[$term getInst] getBBox]
      set sum_x [expr {$sum_x + [$box xCenter]}]
      set sum_y [expr {$sum_y + [$box yCenter]}]
      $term disconnect
      $term connect $twin_net
    }
    $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $twin setPlacementStatus PLACED
    incr twins
    lappend touched $net $twin_net $input
    lappend moving $twin
  }
  puts "Clock ECO, round $round: $resized leaf buffers sized up, $twins twin buffers added, $moved_leaves moved"

  # ROUTING
  # Only the new and resized buffers move in legalization. The touched nets lose their wires and
  # are routed again with the rest left in place.
  join_module_groups
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moving} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {[llength $touched] > 0} {
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
      -output_drc $build/10_eco_drc.rpt -verbose 1
    read_extraction
  }
  set before [slow_sinks $clock_slew_target]
  report_sinks "Round $round" $before
}

set after [slow_sinks $clock_slew_target]
report_sinks "After" $after
if {[llength $after] > 0} {
  puts "Clock ECO: [llength $after] clock pins stay over the target"
}

save_stage 10_eco
