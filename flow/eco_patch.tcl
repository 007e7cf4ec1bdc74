source [file join [file dirname [info script]] common.tcl]

# A netlist patch is mapped onto the spare cells of the released layout and routed in metal alone.
# No instance is added, removed, moved or resized, the fill included.
set ::clock_tree_built 1
set patch_file $::env(ECO_PATCH)
set out $::env(ECO_OUT)
file mkdir $out
read_corner_libraries
read_db $::env(ECO_BASE)

# Timed in the functional mode as the sign-off times it. The flow's own constraints leave scan_en
# free, so they time the shift paths at the functional period as well, which the sign-off never does.
read_constraints constraints/${design}_func.sdc
source $platform/setRC.tcl
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
  source $::env(FLOW_TOOL_SETTINGS)
}
set_layers
set block [ord::get_db_block]

proc fail {message} {
  puts "ECO: $message"
  error "the patch cannot be applied"
}

# Setup at the slow corner and hold at the fast one, on the layout's own extraction. The kit's
# rules have one corner, so one file serves both.
proc read_extraction {file} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $file
  foreach corner {slow fast} {
    read_spef -corner $corner $file
  }
}

proc timing_line {label} {
  return [format "%s: worst setup slack %.1f ps at SS, TNS %.1f ps, worst hold slack %.1f ps at FF" $label \
            [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]
}

# PATCH
# One statement a line: gate NAME FUNCTION, net NAME, connect INST PIN NET, disconnect INST PIN, and
# place GATE GROUP, which keeps a gate to the spares of one group.
set gates {}
set new_nets {}
set connects {}
set disconnects {}
set groups_asked {}
set channel [open $patch_file]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {[llength $fields] == 0} continue
  set where "$patch_file:$number"
  set arguments [lrange $fields 1 end]
  switch -- [lindex $fields 0] {
    gate {
      if {[llength $arguments] != 2} { fail "$where: gate takes a name and a function" }
      lassign $arguments name function
      if {[dict exists $gates $name]} { fail "$where: gate $name is declared twice" }
      if {[$block findInst $name] ne "NULL"} { fail "$where: gate $name has the name of an instance of the layout" }
      dict set gates $name $function
    }
    net {
      if {[llength $arguments] != 1} { fail "$where: net takes a name" }
      set name [lindex $arguments 0]
      if {$name in $new_nets} { fail "$where: net $name is declared twice" }
      if {[$block findNet $name] ne "NULL"} { fail "$where: net $name is a net of the layout already" }
      lappend new_nets $name
    }
    connect {
      if {[llength $arguments] != 3} { fail "$where: connect takes an instance, a pin and a net" }
      lappend connects [list {*}$arguments $where]
    }
    disconnect {
      if {[llength $arguments] != 2} { fail "$where: disconnect takes an instance and a pin" }
      lappend disconnects [list {*}$arguments $where]
    }
    place {
      if {[llength $arguments] != 2 || ![string is integer -strict [lindex $arguments 1]]} {
        fail "$where: place takes a gate and a spare group number"
      }
      dict set groups_asked [lindex $arguments 0] [format %02d [scan [lindex $arguments 1] %d]]
    }
    default {
      fail "$where: unknown statement [lindex $fields 0]"
    }
  }
}
close $channel
puts "ECO patch: [dict size $gates] gates, [llength $new_nets] nets, [llength $connects] connections,\
  [llength $disconnects] disconnections"

# SPARE CELLS
# Free spares by function, from their names (spare_gNN_kind_k). A spare whose output is on a net
# was used by an earlier change.
set free {}
set spare_master {}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}g(\\d+)_(\[a-z0-9\]+)_(\\d+)\$" [$inst getName] -> group kind index]} continue
  if {$kind eq "tielo"} continue
  set function [string toupper $kind]
  dict set spare_master $function [$inst getMaster]
  set used 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free $function $inst
  }
}

# The flop's scan pins stay on the tie net.
set held_pins {SE SI}

# CHECKS OF THE PATCH
proc signal_pin {master pin} {
  set mterm [$master findMTerm $pin]
  return [expr {$mterm ne "NULL" && [$mterm getSigType] in {SIGNAL CLOCK}}]
}

set functions {INV BUF NAND2 NOR2 AOI21 OAI21 AOI22 AO22 XOR2 DFF}
dict for {name group} $groups_asked {
  if {![dict exists $gates $name]} { fail "place names $name, which is no gate of the patch" }
}
dict for {name function} $gates {
  if {$function ni $functions} {
    fail "gate $name: unknown function $function"
  }
  if {![dict exists $spare_master $function]} {
    fail "gate $name: no spare cell of function $function in the layout"
  }
}
set taken {}
foreach item $disconnects {
  lassign $item inst_name pin where
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { fail "$where: no instance $inst_name in the layout" }
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || ![signal_pin [$inst getMaster] $pin]} { fail "$where: $inst_name has no signal pin $pin" }
  if {[$term getNet] eq "NULL"} { fail "$where: $inst_name/$pin is on no net" }
  if {[[$term getNet] getSigType] eq "CLOCK" || [$term isClocked]} {
    fail "$where: $inst_name/$pin is part of the clock tree, which a metal change cannot alter"
  }
  if {"$inst_name/$pin" in $taken} { fail "$where: $inst_name/$pin is disconnected twice" }
  lappend taken "$inst_name/$pin"
}
set placed {}
foreach item $connects {
  lassign $item inst_name pin net_name where
  if {"$inst_name/$pin" in $placed} { fail "$where: $inst_name/$pin is connected twice" }
  lappend placed "$inst_name/$pin"
  if {$net_name ni $new_nets} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { fail "$where: no net $net_name in the layout or the patch" }
    if {[$net getSigType] ni {SIGNAL CLOCK}} { fail "$where: $net_name is a supply net" }
  }
  if {[dict exists $gates $inst_name]} {
    set function [dict get $gates $inst_name]
    set master [dict get $spare_master $function]
    if {![signal_pin $master $pin] || $pin in $held_pins} { fail "$where: gate $inst_name ($function) has no pin $pin" }
    set clock_pin [expr {[[$master findMTerm $pin] getSigType] eq "CLOCK" || $pin eq "CLK"}]
  } else {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { fail "$where: no instance or gate $inst_name" }
    if {![signal_pin [$inst getMaster] $pin]} { fail "$where: $inst_name has no signal pin $pin" }
    if {[[$inst findITerm $pin] getNet] ne "NULL" && "$inst_name/$pin" ni $taken} {
      fail "$where: $inst_name/$pin is on [[[$inst findITerm $pin] getNet] getName]; disconnect it first"
    }
    set clock_pin [[$inst findITerm $pin] isClocked]
  }
  # A new flop's clock joins a leaf net of the tree. Nothing else may join or leave a clock net.
  if {$net_name ni $new_nets} {
    set clock_net [expr {[[$block findNet $net_name] getSigType] eq "CLOCK"}]
  } else {
    set clock_net 0
  }
  if {$clock_pin && !$clock_net} { fail "$where: clock pin $inst_name/$pin must join a net of the clock tree" }
  if {$clock_net && !$clock_pin} { fail "$where: $net_name is a clock net, which takes only a flop's clock pin" }
}

# Every input of a new gate is connected.
dict for {name function} $gates {
  set master [dict get $spare_master $function]
  set output_used 0
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {![signal_pin $master $pin] || $pin in $held_pins} continue
    if {"$name/$pin" in $placed} {
      if {[$mterm getIoType] eq "OUTPUT"} {
        set output_used 1
      }
    } elseif {[$mterm getIoType] eq "INPUT"} {
      fail "gate $name: input $pin is left open"
    }
  }
  if {!$output_used} {
    puts "ECO: gate $name drives no net"
  }
}

# Every disconnected input of the layout gets a new net.
foreach name $taken {
  lassign [split $name /] inst_name pin
  if {[[[$block findInst $inst_name] findITerm $pin] getIoType] eq "INPUT" && $name ni $placed} {
    fail "input $name is disconnected and left open"
  }
}

# PLACE OF EACH GATE
# A gate goes to the free spare of its function nearest to the centre of the pins across its
# nets: the driver of each net that an input joins, and the loads of each net that its output
# drives. The pins of the new gates beside it on a new net count too, so that a chain of gates
# lies between its ends. Gates are taken in patch order, those mapped already count by their
# place, and a gate that sees no pin at first is taken in a later round.
proc pin_points {net_name side} {
  global block new_nets connects taken gates mapping spare_master
  set points {}
  if {$net_name ni $new_nets} {
    set net [$block findNet $net_name]
    foreach term [$net getITerms] {
      if {"[[$term getInst] getName]/[[$term getMTerm] getName]" in $taken} continue
      if {[$term isOutputSignal] == ($side eq "driver")} {
        set box [$term getBBox]
        lappend points [list [$box xCenter] [$box yCenter]]
      }
    }
    foreach term [$net getBTerms] {
      if {([$term getIoType] eq "INPUT") == ($side eq "driver")} {
        set box [$term getBBox]
        lappend points [list [$box xCenter] [$box yCenter]]
      }
    }
  }
  foreach item $connects {
    lassign $item inst_name pin name
    if {$name ne $net_name} continue
    if {[dict exists $gates $inst_name]} {
      set master [dict get $spare_master [dict get $gates $inst_name]]
      set output [expr {[[$master findMTerm $pin] getIoType] eq "OUTPUT"}]
      if {[dict exists $mapping $inst_name] && $output == ($side eq "driver")} {
        set box [[$block findInst [dict get $mapping $inst_name]] getBBox]
        lappend points [list [$box xCenter] [$box yCenter]]
      }
    } else {
      set term [[$block findInst $inst_name] findITerm $pin]
      if {[$term isOutputSignal] == ($side eq "driver")} {
        set box [$term getBBox]
        lappend points [list [$box xCenter] [$box yCenter]]
      }
    }
  }
  return $points
}

proc gate_points {name} {
  global connects gates spare_master
  set points {}
  set master [dict get $spare_master [dict get $gates $name]]
  foreach item $connects {
    lassign $item inst_name pin net_name
    if {$inst_name ne $name} continue
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      lappend points {*}[pin_points $net_name load]
    } else {
      lappend points {*}[pin_points $net_name driver]
    }
  }
  return $points
}

proc shared_nets {first second} {
  global connects new_nets
  set nets {}
  foreach item $connects {
    lassign $item inst_name pin net_name
    if {$inst_name eq $first && $net_name in $new_nets} {
      lappend nets $net_name
    }
  }
  set shared {}
  foreach item $connects {
    lassign $item inst_name pin net_name
    if {$inst_name eq $second && $net_name in $nets} {
      lappend shared $net_name
    }
  }
  return $shared
}

set micron [$block getDbUnitsPerMicron]
set mapping {}
set distances {}
set pending [dict keys $gates]
while {[llength $pending] > 0} {
  set left {}
  foreach name $pending {
    set points [gate_points $name]
    foreach other [dict keys $gates] {
      if {$other ne $name && ![dict exists $mapping $other] && [llength [shared_nets $name $other]] > 0} {
        lappend points {*}[gate_points $other]
      }
    }
    if {[llength $points] == 0} {
      lappend left $name
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set x [expr {$sum_x / [llength $points]}]
    set y [expr {$sum_y / [llength $points]}]
    set function [dict get $gates $name]
    set best ""
    foreach inst [dict get $free $function] {
      if {[dict exists $groups_asked $name] && ![string match "${spare_prefix}g[dict get $groups_asked $name]_*" [$inst getName]]} continue
      set box [$inst getBBox]
      set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
      if {$best eq "" || $distance < $best_distance
          || ($distance == $best_distance && [string compare [$inst getName] [$best getName]] < 0)} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq "" && [dict exists $groups_asked $name]} {
      fail "gate $name: group [dict get $groups_asked $name] has no free spare of function $function"
    }
    if {$best eq ""} {
      set count [llength [lsearch -all [dict values $gates] $function]]
      fail "gate $name: no free spare of function $function is left (the patch asks for $count)"
    }
    dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $best]
    dict set mapping $name [$best getName]
    dict set distances $name [expr {double($best_distance) / $micron}]
  }
  if {[llength $left] == [llength $pending]} {
    fail "gates [join $left {, }] join no pin of the layout"
  }
  set pending $left
}

# BASE TIMING
read_extraction $out/base.spef
set base_timing [timing_line "Base"]
puts $base_timing
file delete $out/base.spef

# EDITS
# Placement status and dont_touch are put back as they were once the nets are connected.
set status {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}
set touched {}
set tie_nets {}
set untouchable {}
proc release {object} {
  global untouchable
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend untouchable $object
  }
}

global_route -start_incremental

foreach item $disconnects {
  lassign $item inst_name pin
  set inst [$block findInst $inst_name]
  set term [$inst findITerm $pin]
  set net [$term getNet]
  release $inst
  release $net
  $term disconnect
  lappend touched $net
}

foreach name $new_nets {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
}

# Each used spare's inputs come off its tie net, but for the flop's scan pins.
set tie_of {}
dict for {name spare} $mapping {
  set inst [$block findInst $spare]
  release $inst
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [[$term getMTerm] getName] in $held_pins || ![$term isInputSignal]} continue
    release $net
    $term disconnect
    lappend touched $net
    dict set tie_of $name [$net getName]
    if {$net ni $tie_nets} {
      lappend tie_nets $net
    }
  }
}

foreach item $connects {
  lassign $item inst_name pin net_name
  if {[dict exists $mapping $inst_name]} {
    set inst [$block findInst [dict get $mapping $inst_name]]
  } else {
    set inst [$block findInst $inst_name]
  }
  set net [$block findNet $net_name]
  release $inst
  release $net
  [$inst findITerm $pin] connect $net
  lappend touched $net
}
foreach object $untouchable {
  $object setDoNotTouch 1
}

# Each touched net has exactly one driver, a cell's output or an input port.
set touched [lsort -unique $touched]
foreach net $touched {
  set drivers 0
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1 || ($drivers == 0 && $loads > 0)} {
    fail "net [$net getName] has $drivers drivers after the patch"
  }
  if {$loads == 0} {
    puts "ECO: net [$net getName] drives nothing after the patch"
  }
}

# ROUTING
# The touched nets, the tie nets among them, lose their wires and are routed again. The router
# keeps every other wire, but it may move a neighbour's wire a little to make way. Holding the
# other nets with dont_touch did not stop that.
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The changed nets stay on M2 to M5. At the top they took M6 and M7 beside the long buses there,
# and the router then rerouted 10 um of a bus net 5 um from the new wires.
set_routing_layers -signal $min_routing_layer-M5
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $out/${design}_drc.rpt -verbose 1

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $status $name]} {
    fail "the router added instance $name"
  }
  if {[$inst getPlacementStatus] ne [dict get $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
check_placement -verbose

# OUTPUTS
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

set channel [open $out/${design}_map.txt w]
puts $channel [format "%-24s %-8s %-28s %-16s %s" "# gate" function spare "tie net" "distance (um)"]
dict for {name spare} $mapping {
  puts $channel [format "%-24s %-8s %-28s %-16s %.2f" $name [dict get $gates $name] $spare [dict get $tie_of $name] \
    [dict get $distances $name]]
}
close $channel
puts "ECO: [dict size $mapping] gates mapped, [llength $touched] nets touched, tie nets [join [lmap net $tie_nets {$net getName}] {, }]"

# TIMING ON EXTRACTED WIRES
read_extraction $out/${design}_slow.spef
file copy -force $out/${design}_slow.spef $out/${design}_fast.spef
file copy -force $out/${design}_slow.spef $out/$design.spef
set report $out/${design}_timing.rpt
set channel [open $report w]
puts $channel $base_timing
puts $channel [timing_line "ECO"]
puts $channel ""
puts $channel [format "%-24s %-28s %14s %14s" "# gate" spare "setup SS (ps)" "hold FF (ps)"]
dict for {name spare} $mapping {
  # A flop is timed at its data input, a gate through its output.
  if {[dict get $gates $name] eq "DFF"} {
    set selection [list -to [get_pins $spare/D]]
  } else {
    set selection [list -through [get_pins -of_objects [get_cells $spare] -filter "direction==output"]]
  }
  set slacks {}
  foreach {delay corner} {max slow min fast} {
    set paths [find_timing_paths {*}$selection -path_delay $delay -corner $corner]
    if {[llength $paths] == 0} {
      lappend slacks "untimed"
    } else {
      lappend slacks [format "%.1f" [get_property [lindex $paths 0] slack]]
    }
  }
  puts $channel [format "%-24s %-28s %14s %14s" $name $spare {*}$slacks]
}
close $channel
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts $base_timing
puts [timing_line "ECO"]

# The equivalence check compares with scan held off, so its copy goes without the scan outputs.
if {![info exists equivalence_removed_ports]} {
  set equivalence_removed_ports $scan_outputs
}
foreach name $equivalence_removed_ports {
  odb::dbBTerm_destroy [$block findBTerm $name]
}
write_verilog $out/${design}_equivalence.v

if {[file size $out/${design}_drc.rpt] > 0} {
  fail "the route left violations, listed in $out/${design}_drc.rpt"
}
