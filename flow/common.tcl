set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set layer_adjustments {}
source $::env(FLOW_SETTINGS)
# The place-and-route tool's own options, by name, from the file that its make include names.
source $::env(FLOW_TOOL_OPTIONS)
set_thread_count $::env(THREADS)

# LIBRARIES
proc read_cell_lefs {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

proc read_libraries {{corner SS}} {
  global platform slow_libraries macro_masters
  read_cell_lefs
  foreach vt $slow_libraries {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# Setup is repaired at the slow corner and hold at the fast one, in one session. A macro with a
# view of its own for the fast corner (a hardened bank) gets it there; the SRAM's one view serves
# both corners. Where a library has been issued twice, the first issue is read.
proc read_corner_libraries {} {
  global platform slow_libraries macro_masters
  read_cell_lefs
  define_corners slow fast

  # The fast RVT library splits the XOR and XNOR arcs by sense where the slow one does not. The
  # timer then keeps the slow arcs and says so for every such cell, which is harmless here.
  suppress_message STA 1122
  foreach {corner tag} {slow SS fast FF} {
    foreach vt $slow_libraries {
      foreach family {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner \
          [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]] 0]
      }
    }
    foreach macro $macro_masters {
      set view $platform/lib/NLDM/${macro}_$corner.lib
      if {![file exists $view]} {
        set view $platform/lib/NLDM/$macro.lib
      }
      read_liberty -corner $corner $view
    }
  }
}

# Hold repair of the tree and global-route stages pads only the ends under the margin where the
# settings ask for it (hold_pad_missed_only), and otherwise keeps some slack in hand at the others.
proc setup_repair_options {} {
  global setup_repair_failing_only setup_failing_only_option
  if {[info exists setup_repair_failing_only] && $setup_repair_failing_only} {
    return $setup_failing_only_option
  }
  return {}
}

proc hold_repair_options {} {
  global hold_pad_missed_only hold_missed_only_option
  if {[info exists hold_pad_missed_only] && $hold_pad_missed_only} {
    return $hold_missed_only_option
  }
  return {}
}

# STAGES
proc load_stage {name {corners slow}} {
  global build flow_sdc platform
  if {$corners eq "slow"} {
    read_libraries
  } else {
    read_corner_libraries
  }
  read_db $build/$name.odb
  read_constraints $flow_sdc
  source $platform/setRC.tcl

  # Settings of the place-and-route tool that a level asks for, from the file that its make
  # include names.
  if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
    source $::env(FLOW_TOOL_SETTINGS)
  }
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

# Reads constraints and stops the run on any warning, such as a name that matches nothing.
proc read_constraints {file} {
  with_output_to_variable text {read_sdc $file}
  puts -nonewline $text
  if {[regexp -nocase {warning|error} $text]} {
    error "$file: the constraints do not read clean"
  }
}

# Stops the run where the constraints leave an endpoint untimed or a register unclocked.
proc require_constrained {} {
  with_output_to_variable text {report_wns}
  with_output_to_variable text {check_setup -verbose -no_clock -unconstrained_endpoints -loops}
  puts -nonewline $text
  if {[regexp -nocase {warning} $text]} {
    error "the constraints leave paths untimed"
  }
}

proc set_layers {} {
  global min_routing_layer max_routing_layer min_clock_routing_layer routing_adjustment layer_adjustments
  global clock_wire_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  set_routing_layers -clock $min_clock_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
}

proc macro_instances {} {
  global macro_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
      lappend found $inst
    }
  }
  return $found
}

# The scan twin of a flop master, or the master itself.
proc scan_twin {master} {
  global scan_swap
  if {[regexp {^([^_]+)(_.*)$} [$master getName] -> kind corner] && [dict exists $scan_swap $kind]} {
    return [[ord::get_db] findMaster [dict get $scan_swap $kind]$corner]
  }
  return $master
}

# Cells that repair adds join no group. Each one that stands inside a fence joins that fence's
# group, so that legalization keeps it beside the loads it was placed for; the rest stay free.
proc join_module_groups {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      lappend fences $boundary [lindex [$region getGroups] 0]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
    set box [$inst getBBox]
    foreach {fence group} $fences {
      if {[$box xCenter] >= [$fence xMin] && [$box xCenter] <= [$fence xMax]
          && [$box yCenter] >= [$fence yMin] && [$box yCenter] <= [$fence yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "Cells joined to the fence they stand in: $joined"
}

# PIN PLAN
# Each signal pin where the plan puts it, one rectangle a pin, so that a rebuilt layout keeps the
# pins of the release it replaces. Every signal port must be in the plan, and only those.
proc place_planned_pins {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set planned {}
  set plan [open $file]
  while {[gets $plan line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 6} {
      error "$file: unread line: $line"
    }
    lassign $line name layer x0 y0 x1 y1
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      error "$file: no port $name"
    }
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus PLACED
    dict set planned $name 1
  }
  close $plan
  foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $planned [$port getName]]} {
      error "$file: port [$port getName] has no place in the plan"
    }
  }
  puts "Pins: [dict size $planned] placed from $file"
}

# SRAM PATH CLASSES
set ::flow_dir [file dirname [file normalize [info script]]]
# Where the settings ask it (a level that holds the SRAMs), a stage prints the SRAM classes of
# scripts/sram_classes.tcl at each corner, as the bank's class sessions and flat timing print them.
proc report_sram_classes {stage} {
  if {![info exists ::sram_class_report] || !$::sram_class_report} {
    return
  }
  source [file join $::flow_dir .. scripts sram_classes.tcl]
  foreach corner {slow fast} {
    foreach line [sram_class_lines $corner] {
      puts "$stage, $corner corner: $line"
    }
  }
}
