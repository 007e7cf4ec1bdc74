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

# SETUP
# Where the settings ask it, the cells of paths that fail setup at SS on the routed layout's own
# extraction are repaired first, resized or buffered, before hold is padded.
set existing {}
set masters {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set changed 0
global_route -start_incremental
if {[info exists setup_eco_margin]} {
  # The port budgets count from the registers' mean clock arrival, which the constraints take when
  # they are read; read again on the extraction, they count from the same register as the
  # sign-off's, where the stage's first reading, on estimated wires, put the west inputs 28 ps
  # later.
  read_constraints $flow_sdc
  puts [format "Setup ECO: worst setup slack %.1f ps at SS before, TNS %.1f ps" [worst_slack -max -corner slow] \
          [total_negative_slack -max -corner slow]]
  repair_timing -setup -setup_margin $setup_eco_margin {*}$setup_failing_only_option
  set changed 1
}

set before [worst_slack -min -corner fast]
puts [format "Hold ECO: worst hold slack %.1f ps at FF before, target %.1f ps" $before $hold_eco_margin]
if {$before < $hold_eco_margin} {
  repair_timing -hold -hold_margin $hold_eco_margin {*}$hold_missed_only_option
  set changed 1
}

if {$changed} {
  # Only the new and resized cells move in legalization, and their nets are routed again.
  join_module_groups
  set locked {}
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set resized [expr {[info exists setup_eco_margin] && [dict exists $masters $name]
                       && [dict get $masters $name] ne [[$inst getMaster] getName]}]
    if {![dict exists $existing $name] || $resized} {
      lappend moving $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set touched {}
  set added 0
  foreach inst $moving {
    if {![dict exists $existing [$inst getName]]} {
      incr added
    }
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
  puts [format "Hold ECO: %d cells added, %d resized, worst hold slack %.1f ps at FF after" $added \
          [expr {[llength $moving] - $added}] [worst_slack -min -corner fast]]
  if {[info exists setup_eco_margin]} {
    puts [format "Setup ECO: worst setup slack %.1f ps at SS after" [worst_slack -max -corner slow]]
  }
} else {
  global_route -end_incremental
}

save_stage 10_hold
