source [file join [file dirname [info script]] common.tcl]

# Hold is repaired once more on the routed layout's own extraction. The repair at global route
# works on estimated wires, and on t22 it left four west inputs 1.4 ps short at sign-off. Both
# corners are loaded, each with its extraction, so that no hold buffer takes the setup slack at
# SS, and only the ends that miss the target are padded: with the fast corner alone and the
# default padding, t25 put three hold buffers (115 ps at SS) before registers that had 34 ps of
# hold in hand, and the read paths of the register file kept 11 ps of setup. New buffers alone
# move in legalization, and only their nets are routed again.
set ::clock_tree_built 1
read_corner_libraries
read_db $build/10_eco.odb
read_constraints $flow_sdc
source $platform/setRC.tcl
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
  source $::env(FLOW_TOOL_SETTINGS)
}
set_layers
set_dont_use $dont_use
set block [ord::get_db_block]

proc read_extraction {} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/10_hold.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/10_hold.spef
  }
}

read_extraction
set before [worst_slack -min -corner fast]
puts [format "Hold ECO: worst hold slack %.1f ps at FF before, target %.1f ps" $before $hold_eco_margin]

if {$before < $hold_eco_margin} {
  set existing {}
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_eco_margin {*}$hold_missed_only_option

  # Only the new buffers move in legalization, and their nets are routed again.
  join_module_groups
  set locked {}
  set added {}
  foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend added $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set touched {}
  foreach inst $added {
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] eq "SIGNAL"} {
        lappend touched [$term getNet]
      }
    }
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build/10_hold_drc.rpt -verbose 1
  read_extraction
  puts [format "Hold ECO: %d buffers added, worst hold slack %.1f ps at FF after" [llength $added] [worst_slack -min -corner fast]]
}

save_stage 10_hold
