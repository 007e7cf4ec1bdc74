source [file join [file dirname [info script]] common.tcl]

load_stage 6_place {slow fast}
set_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# MACRO CLOCK PINS
# Each macro clock pin listed in the settings leaves its net, so that the tree builder puts no
# macro tree beside the register tree.
set micron [$block getDbUnitsPerMicron]
set clusters {}
if {![info exists hung_clock_pins]} {
  set hung_clock_pins {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $hung_clock_pins $master]} continue
  set term [$inst findITerm [dict get $hung_clock_pins $master]]
  $term disconnect
  set box [$term getBBox]
  set placed 0
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    set first [[lindex $clusters $index 0] getBBox]
    if {abs([$first xCenter] - [$box xCenter]) + abs([$first yCenter] - [$box yCenter]) < $hung_cluster_span * $micron} {
      lset clusters $index [concat [lindex $clusters $index] $term]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend clusters [list $term]
  }
}

proc place_in_fence {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  foreach region [[ord::get_db_block] getRegions] {
    foreach boundary [$region getBoundaries] {
      if {[$boundary xMin] <= $x && $x <= [$boundary xMax] && [$boundary yMin] <= $y && $y <= [$boundary yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
}

# COLUMN LEAVES
# The tree builder keeps its cells out of the fences, which it reads as obstructions, so it would
# clock the registers up a column from leaves at the column's foot, over wires of up to 80 um: on
# release 1.5's bank such a leaf drove three E4 registers 75 um up the column at 59.85 ps of slew,
# against 60 ps. Where the settings ask it, the registers of each column that stand more than
# column_clock_band_from above its foot are split into bands of column_clock_band_um, and each band
# gets a buffer of its own at its centre, in the fence, ahead of the tree. The tree then drives
# these buffers as it drives a gate's branch, and balances the time behind them with the rest.
if {[info exists column_clock_band_um]} {
  set clock_net [[$block findBTerm clk] getNet]
  set band_master [[ord::get_db] findMaster $column_clock_buffer]
  set bands 0
  set banded 0
  foreach group [$block getGroups] {
    set fence [lindex [[$group getRegion] getBoundaries] 0]
    set members {}
    foreach term [$clock_net getITerms] {
      set inst [$term getInst]
      if {[$inst getGroup] ne $group || [[$inst getMaster] isBlock]} continue
      set height [expr {([[$inst getBBox] yCenter] - [$fence yMin]) / double($micron)}]
      if {$height < $column_clock_band_from} continue
      dict lappend members [expr {int(($height - $column_clock_band_from) / $column_clock_band_um)}] $term
    }
    # A band of more registers than column_clock_band_size is split by x, since the tree builder
    # would give a larger one a subtree of its own, with leaves back at the column's foot.
    set groups_of_band {}
    foreach band [lsort -integer [dict keys $members]] {
      set terms [lsort -command {apply {{a b} {expr {[[[$a getInst] getBBox] xCenter] - [[[$b getInst] getBBox] xCenter]}}}} \
                   [dict get $members $band]]
      set parts [expr {int(ceil([llength $terms] / double($column_clock_band_size)))}]
      set size [expr {int(ceil([llength $terms] / double($parts)))}]
      for {set part 0} {$part < $parts} {incr part} {
        lappend groups_of_band "${band}_$part" [lrange $terms [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      }
    }
    foreach {band terms} $groups_of_band {
      set x 0
      set y 0
      foreach term $terms {
        set box [[$term getInst] getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
      }
      set x [expr {$x / [llength $terms]}]
      set y [expr {$y / [llength $terms]}]
      set name "[$group getName]_band_$band"
      set buffer [odb::dbInst_create $block $band_master "clkbuf_$name"]
      place_in_fence $buffer $x $y
      set net [odb::dbNet_create $block "clknet_$name"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $clock_net
      [$buffer findITerm Y] connect $net
      foreach term $terms {
        $term disconnect
        $term connect $net
      }
      incr bands
      incr banded [llength $terms]
    }
  }
  puts "Column clock bands: $bands buffers for $banded registers"
}

# CLOCK TREE
if {![info exists clock_tree_options]} {
  set clock_tree_options {}
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew -max_skew $clock_max_skew {*}$clock_tree_options

# Registers in a fence whose leaf stands outside it, which the column bands should leave at none
# above column_clock_band_from.
if {[info exists column_clock_band_um]} {
  set outside 0
  foreach group [$block getGroups] {
    set fence [lindex [[$group getRegion] getBoundaries] 0]
    foreach inst [$group getInsts] {
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
      set height [expr {([[$inst getBBox] yCenter] - [$fence yMin]) / double($micron)}]
      set driver [[[$clock getNet] getFirstOutput] getInst]
      if {$height >= $column_clock_band_from && [$driver getGroup] ne $group} {
        incr outside
      }
    }
  }
  puts "Registers up a column clocked from outside its fence: $outside"
}

# MACRO CLOCK BRANCHES
# The SRAM clock pins of a pair stand together at the far end of its column, far from every leaf.
# Each such cluster gets a branch of two buffers: one beside the pins, and one at the foot of the
# column that taps the register tree. The tap is the tree net, near the column, that brings the
# macros nearest a set lead on the registers' mean, so that the SRAM inputs need little padding.
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement

set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[sta::sta_to_db_pin $pin] getNet] ne "NULL" && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend register_pins $pin
  }
}
set arrivals [lmap pin $register_pins { get_property $pin arrival_max_rise }]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "Register clock arrival: mean %.1f ps over %d pins" $mean [llength $register_pins]]

set tree_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} continue
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      dict set tree_nets [$term getNet] $term
    }
  }
}

proc cluster_arrival {cluster} {
  estimate_parasitics -placement
  set worst 0
  foreach term $cluster {
    set name [[$term getInst] getName]/[[$term getMTerm] getName]
    set worst [expr {max($worst, [get_property [get_pins $name] arrival_max_rise])}]
  }
  return $worst
}

if {[llength $clusters]} {
  set head_master [[ord::get_db] findMaster $macro_head_buffer]
  # Pairs of tap and head buffers that each branch may take.
  set macro_branch_choices {}
  foreach tap_name [expr {[info exists macro_tap_choices] ? $macro_tap_choices : [list $macro_tap_buffer]}] {
    foreach head_name [expr {[info exists macro_head_choices] ? $macro_head_choices : [list $macro_head_buffer]}] {
      lappend macro_branch_choices $tap_name $head_name
    }
  }
  set tap_master [[ord::get_db] findMaster $macro_tap_buffer]
  set index 0
  set branches {}
  foreach cluster $clusters {
    set x 0
    set y_top 0
    set y_foot ""
    foreach term $cluster {
      set box [[$term getInst] getBBox]
      incr x [[$term getBBox] xCenter]
      incr y_top [[$term getBBox] yCenter]
      if {$y_foot eq "" || [$box yMin] < $y_foot} {
        set y_foot [$box yMin]
      }
    }
    set x [expr {$x / [llength $cluster]}]
    set y_top [expr {$y_top / [llength $cluster] - [$head_master getHeight]}]

    # The head buffer joins the column's fence, since other cells may not enter a column.
    set head [odb::dbInst_create $block $head_master "clkbuf_macro_head_$index"]
    place_in_fence $head $x $y_top
    set tap [odb::dbInst_create $block $tap_master "clkbuf_macro_tap_$index"]
    place_in_fence $tap $x [expr {$y_foot - int($macro_tap_depth * $micron)}]
    set output [odb::dbNet_create $block "clknet_macro_$index"]
    set between [odb::dbNet_create $block "clknet_macro_tap_$index"]
    [$tap findITerm Y] connect $between
    [$head findITerm A] connect $between
    [$head findITerm Y] connect $output
    foreach term $cluster {
      $term connect $output
    }

    lappend branches [list $cluster $tap $x $head]
    incr index
  }

  # Each branch's choice moves the registers' mean, and so the other branches' leads: the choice
  # is made twice, the second time with every branch in place.
  foreach pass {1 2} {
    set index 0
    foreach branch $branches {
      lassign $branch cluster tap x head
      set input [$tap findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      # The tap net sets the lead in steps of a tree level; the sizes of the tap and head buffers,
      # where the settings give several, set it finer.
      set best ""
      foreach {net driver} $tree_nets {
        set box [[$driver getInst] getBBox]
        if {abs([$box xCenter] - $x) > $macro_tap_reach * $micron} continue
        $input connect $net
        foreach {tap_name head_name} $macro_branch_choices {
          $tap swapMaster [[ord::get_db] findMaster $tap_name]
          $head swapMaster [[ord::get_db] findMaster $head_name]
          set arrival [cluster_arrival $cluster]
          # Each choice is judged against the registers' mean with that choice in place, since a
          # tap near the root delays the registers too.
          set now [expr {[tcl::mathop::+ {*}[lmap pin $register_pins { get_property $pin arrival_max_rise }]] / [llength $register_pins]}]
          set error [expr {abs($now - $arrival - $macro_clock_lead)}]
          if {$best eq "" || $error < $best_error} {
            set best $net
            set best_tap $tap_name
            set best_head $head_name
            set best_arrival $arrival
            set best_error $error
            set best_mean $now
          }
        }
        $input disconnect
      }
      $input connect $best
      $tap swapMaster [[ord::get_db] findMaster $best_tap]
      $head swapMaster [[ord::get_db] findMaster $best_head]
      puts [format "Macro branch %d, pass %d, on %s with %s and %s: arrival %.1f ps, %.1f ps ahead of the registers' mean" \
              $index $pass [$best getName] $best_tap $best_head $best_arrival [expr {$best_mean - $best_arrival}]]
      incr index
    }
  }
  estimate_parasitics -placement
  set arrivals [lmap pin $register_pins { get_property $pin arrival_max_rise }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach branch $branches {
    set arrival [cluster_arrival [lindex $branch 0]]
    puts [format "Macro branch lead after the last pass: %.1f ps ahead of the registers' mean %.1f ps" [expr {$mean - $arrival}] $mean]
  }
}
# CLOCK BALANCE
# The tree builder leaves the hardened blocks' clock pins wherever its own balance puts them, and
# builds no lead that the settings ask of a group of registers without delaying the rest. Both
# are set here, on estimated wires at the slow corner and without derates, against the mean of
# the other registers of the clock:
# - a group of registers with a lead (clock_leads) loses the delay buffers on branches that serve
#   it alone, and each of its leaves is hung on the branch net within reach that brings its
#   registers nearest the mean less the lead;
# - each block's clock pin (macro_clock_insertion) aims at the mean less the block's own latency
#   from its pin to its registers' mean: the buffer that drives it alone is sized, and a pin still
#   early gets up to macro_clock_delay_buffers more buffers beside it. The buffer stays on its
#   branch, since hung on another it loads that branch's registers too (on t31 and t32 the west
#   input registers lost their lead and the other registers' mean moved 8 ps).
# The branch nets serve the leads alone.
proc tree_buffer {inst} {
  global clock_buffers clock_root_buffer
  expr {[string match clkbuf* [$inst getName]] && [[$inst getMaster] getName] in [concat $clock_buffers $clock_root_buffer]}
}

proc net_loads {net} {
  lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }
}

proc pins_mean {pins} {
  set values [lmap pin $pins { get_property $pin arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Registers below a clock buffer, through further clock buffers: those of the group and the rest,
# a block counting as the rest.
proc buffer_cone {inst pattern} {
  set inside 0
  set outside 0
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return {0 0} }
  foreach term [net_loads $net] {
    set load [$term getInst]
    if {[tree_buffer $load]} {
      lassign [buffer_cone $load $pattern] a b
      incr inside $a
      incr outside $b
    } elseif {![[$load getMaster] isBlock] && [string match $pattern [$load getName]]} {
      incr inside
    } else {
      incr outside
    }
  }
  list $inside $outside
}

# Branch nets: outputs of tree buffers that drive other tree buffers alone. A net that reaches a
# block's clock pin is that block's own and takes no other load: on t30 one bank's buffer was hung
# on another bank's net, which then had two loads.
proc branch_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![tree_buffer $inst]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set inner 1
    foreach term [net_loads $net] {
      set load [$term getInst]
      if {![tree_buffer $load]} {
        set inner 0
        break
      }
    }
    if {$inner} {
      lappend nets $net [$inst getBBox]
    }
  }
  return $nets
}

# Hangs a buffer's input on the net, among the branch nets whose driver lies within reach, that
# brings the mean arrival of the pins nearest the aim; returns that mean.
proc hang_nearest {inst pins aim nets reach} {
  global micron
  set input [$inst findITerm A]
  set current [$input getNet]
  set own [[$inst findITerm Y] getNet]
  estimate_parasitics -placement
  set best $current
  set best_arrival [pins_mean $pins]
  set box [$inst getBBox]
  foreach {net driver_box} $nets {
    if {$net eq $current || $net eq $own} continue
    if {abs([$driver_box xCenter] - [$box xCenter]) + abs([$driver_box yCenter] - [$box yCenter]) > $reach * $micron} continue
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [pins_mean $pins]
    if {abs($arrival - $aim) < abs($best_arrival - $aim)} {
      set best $net
      set best_arrival $arrival
    }
    $input disconnect
    $input connect $current
  }
  if {$best ne $current} {
    $input disconnect
    $input connect $best
  }
  return $best_arrival
}

# Gives a buffer the size, among the tree's, that brings the mean arrival of the pins nearest the
# aim; returns that mean.
proc size_nearest {inst pins aim} {
  global clock_buffers
  estimate_parasitics -placement
  set best [$inst getMaster]
  set best_arrival [pins_mean $pins]
  foreach name $clock_buffers {
    set master [[ord::get_db] findMaster $name]
    $inst swapMaster $master
    estimate_parasitics -placement
    set arrival [pins_mean $pins]
    if {abs($arrival - $aim) < abs($best_arrival - $aim)} {
      set best $master
      set best_arrival $arrival
    }
  }
  $inst swapMaster $best
  return $best_arrival
}

if {![info exists clock_leads]} {
  set clock_leads {}
}
if {![info exists macro_clock_insertion]} {
  set macro_clock_insertion {}
}
if {[llength $clock_leads] || [llength $macro_clock_insertion]} {
  set block [ord::get_db_block]
  unset_timing_derate
  set groups [dict create]
  set rest {}
  foreach pin [all_registers -clock $balance_clock -edge_triggered -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    if {[$term getNet] eq "NULL" || [[[$term getInst] getMaster] isBlock]} continue
    set name [[$term getInst] getName]
    set member 0
    foreach pattern [dict keys $clock_leads] {
      if {[string match $pattern $name]} {
        dict lappend groups $pattern $pin
        set member 1
        break
      }
    }
    if {!$member} {
      lappend rest $pin
    }
  }

  foreach {pattern lead} $clock_leads {
    if {![dict exists $groups $pattern]} {
      error "no register clock pins of $balance_clock match $pattern"
    }
    set group [dict get $groups $pattern]
    estimate_parasitics -placement
    set aim [expr {[pins_mean $rest] - $lead}]
    set miss [expr {[pins_mean $group] - $aim}]
    puts [format "Clock lead of %s: %d registers %.1f ps ahead of the other %d, aim %.1f ps" $pattern \
            [llength $group] [expr {$lead - $miss}] [llength $rest] $lead]

    # Leaves that serve the group alone move to the centre of their registers. The tree builder
    # left them in one row at the foot of the west strip (t28: 27 leaves there, beside the hold
    # buffers of the west inputs), where the drop on VDD was the top's worst.
    set centred 0
    foreach inst [$block getInsts] {
      if {![tree_buffer $inst]} continue
      set loads [net_loads [[$inst findITerm Y] getNet]]
      set x 0
      set y 0
      foreach term $loads {
        set load [$term getInst]
        if {[tree_buffer $load] || [[$load getMaster] isBlock] || ![string match $pattern [$load getName]]} {
          set loads {}
          break
        }
        set box [$load getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
      }
      if {![llength $loads]} continue
      $inst setLocation [expr {$x / [llength $loads] - [[$inst getMaster] getWidth] / 2}] \
        [expr {$y / [llength $loads] - [[$inst getMaster] getHeight] / 2}]
      $inst setPlacementStatus PLACED
      incr centred
    }
    puts "Clock lead of $pattern: $centred leaves moved to the centre of their registers"

    # Links of delay chains that serve the group alone: a buffer that is the only load of its
    # input net and drives one load itself.
    for {set round 0} {$round < $clock_lead_rounds} {incr round} {
      set best ""
      foreach inst [$block getInsts] {
        if {![tree_buffer $inst]} continue
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        if {$in_net eq "NULL" || $out_net eq "NULL"} continue
        if {[llength [net_loads $in_net]] != 1 || [llength [net_loads $out_net]] != 1} continue
        lassign [buffer_cone $inst $pattern] inside outside
        if {$inside == 0 || $outside > 0} continue
        set load [lindex [net_loads $out_net] 0]
        $load disconnect
        $load connect $in_net
        [$inst findITerm A] disconnect
        estimate_parasitics -placement
        set trial [expr {[pins_mean $group] - $aim}]
        $load disconnect
        $load connect $out_net
        [$inst findITerm A] connect $in_net
        if {abs($trial) < abs($miss) && ($best eq "" || abs($trial) < abs($best_miss))} {
          set best $inst
          set best_miss $trial
        }
      }
      if {$best eq ""} break
      set name [$best getName]
      set in_net [[$best findITerm A] getNet]
      set out_net [[$best findITerm Y] getNet]
      set load [lindex [net_loads $out_net] 0]
      $load disconnect
      $load connect $in_net
      odb::dbInst_destroy $best
      odb::dbNet_destroy $out_net
      estimate_parasitics -placement
      set miss [expr {[pins_mean $group] - $aim}]
      puts [format "Clock lead of %s: delay buffer %s taken out, lead %.1f ps" $pattern $name [expr {$lead - $miss}]]
    }

    # Each leaf that serves the group alone, hung on the branch net that suits its registers best.
    set nets [branch_nets]
    set leaves 0
    set moved 0
    foreach inst [$block getInsts] {
      if {![tree_buffer $inst]} continue
      set loads [net_loads [[$inst findITerm Y] getNet]]
      set pins {}
      foreach term $loads {
        set load [$term getInst]
        if {[tree_buffer $load] || [[$load getMaster] isBlock] || ![string match $pattern [$load getName]]} {
          set pins {}
          break
        }
        lappend pins [get_pins [$load getName]/[[$term getMTerm] getName]]
      }
      if {![llength $pins]} continue
      incr leaves
      set before [[$inst findITerm A] getNet]
      hang_nearest $inst $pins $aim $nets $clock_lead_reach
      if {[[$inst findITerm A] getNet] ne $before} {
        incr moved
      }
    }
    estimate_parasitics -placement
    set arrivals [lmap pin $group { get_property $pin arrival_max_rise }]
    puts [format "Clock lead of %s: %d of %d leaves hung on other nets, lead %.1f ps, registers %.1f to %.1f ps, the others' mean %.1f ps" \
            $pattern $moved $leaves [expr {[pins_mean $rest] - [pins_mean $group]}] [tcl::mathfunc::min {*}$arrivals] \
            [tcl::mathfunc::max {*}$arrivals] [pins_mean $rest]]
  }

  foreach {master insertion} $macro_clock_insertion {
    foreach inst [macro_instances] {
      if {[[$inst getMaster] getName] ne $master} continue
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![tree_buffer [$driver getInst]] || [llength [net_loads $net]] != 1} {
          error "[get_full_name $pin] has no clock buffer of its own"
        }
        estimate_parasitics -placement
        set aim [expr {[pins_mean $rest] - $insertion}]
        set before [get_property $pin arrival_max_rise]
        set after [size_nearest [$driver getInst] [list $pin] $aim]

        # A pin still early gets a further buffer of the tree's sizes beside its driver, while
        # that brings it nearer.
        set added 0
        while {$aim - $after > $macro_clock_tolerance && $added < $macro_clock_delay_buffers} {
          set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] \
                        "clkbuf_[string map {. _ / _} [$inst getName]]_delay_$added"]
          set box [[$driver getInst] getBBox]
          $buffer setLocation [$box xMin] [$box yMin]
          $buffer setPlacementStatus PLACED
          set between [odb::dbNet_create $block "clknet_[string map {. _ / _} [$inst getName]]_delay_$added"]
          set term [sta::sta_to_db_pin $pin]
          $term disconnect
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $between
          $term connect $between
          set trial [size_nearest $buffer [list $pin] $aim]
          if {abs($trial - $aim) >= abs($after - $aim)} {
            $term disconnect
            $term connect $net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $between
            break
          }
          set after $trial
          set net $between
          set driver [$buffer findITerm Y]
          incr added
        }
        puts [format "Block clock pin %s: %.1f ps, now %.1f ps, aim %.1f ps, %d buffers added" [get_full_name $pin] \
                $before $after $aim $added]
      }
    }
  }
  estimate_parasitics -placement
  puts [format "Clock balance: the other registers' mean %.1f ps at the slow corner without derates" [pins_mean $rest]]
}

# Clock buffers of the masters that the settings name keep free sites on either side, which
# spreads the current of a cluster of them over more of the rails.
if {[info exists clock_buffer_padding]} {
  foreach {master sites} $clock_buffer_padding {
    set_placement_padding -masters $master -left $sites -right $sites
  }
}

global_connect
detailed_placement
estimate_parasitics -placement
set arrivals [lmap pin $register_pins { get_property $pin arrival_max_rise }]
puts [format "Register clock arrival with the macro branches: mean %.1f ps, %.1f to %.1f ps" \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals]]

# Macro clock pins on the tree, whose own latency comes on top of this arrival.
foreach pin [all_registers -edge_triggered -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  if {[$term getNet] ne "NULL" && [[[$term getInst] getMaster] isBlock]} {
    puts [format "Macro clock pin %s: arrival %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}

# CHAINS BY CLOCK BRANCH
# Each chain is ordered again so that the flops on one leaf of the tree follow each other, the
# leaves in the order in which the chain first reached them. A shift path then crosses from one
# leaf to another only once a leaf, and the skew between leaves asks for far fewer hold buffers.
proc single_stage {inst} {
  set inputs 0
  set outputs 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$term isInputSignal]} {
      incr inputs
    } elseif {[$term isOutputSignal]} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}
}

proc signal_term {inst direction} {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL" && [$term getIoType] eq $direction} {
      return $term
    }
  }
}

foreach chain [lsort -integer [lsearch -all $scan_clocks *]] {
  set input [$block findBTerm [lindex $scan_inputs $chain]]
  set output [$block findBTerm [lindex $scan_outputs $chain]]

  # The port buffers stay at the chain's ends: the chain's last net is the one that reaches the
  # output through buffers that drive nothing else, and the term on it that leads there is
  # rejoined to the new last flop. Repair may have put buffers between a flop and the next one's
  # scan input, or the output, so the chain is followed through them: up to 24 stages, since
  # setup repair at placement can leave a scan input behind a long string of inverters.
  set end_term $output
  set end_net [$output getNet]
  while {[set driver [$end_net getFirstOutput]] ne "NULL" && [single_stage [$driver getInst]]
         && [llength [$end_net getITerms]] + [llength [$end_net getBTerms]] == 2} {
    set end_term [signal_term [$driver getInst] INPUT]
    set end_net [$end_term getNet]
  }

  set order {}
  set net [$input getNet]
  while {1} {
    set next ""
    set done 0
    set front [list $net]
    for {set depth 0} {$depth < 24 && [llength $front]} {incr depth} {
      set ahead {}
      foreach candidate $front {
        if {$candidate eq $end_net} {
          set done 1
        }
        foreach term [$candidate getITerms] {
          if {[[$term getMTerm] getName] eq "SI"} {
            set next [$term getInst]
          } elseif {[$term isInputSignal] && [single_stage [$term getInst]]} {
            lappend ahead [[signal_term [$term getInst] OUTPUT] getNet]
          }
        }
      }
      if {$next ne "" || $done} break
      set front $ahead
    }
    if {$next ne ""} {
      lappend order $next
      set net [[$next findITerm QN] getNet]
    } elseif {$done} {
      break
    } else {
      error "chain $chain breaks at net [$net getName]"
    }
  }
  set first_net [[[lindex $order 0] findITerm SI] getNet]
  set leaves {}
  foreach inst $order {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set ordered [concat {*}[dict values $leaves]]
  set end [lindex $ordered end]
  if {[lsearch -glob $scan_not_last [$end getName]] >= 0} {
    set ordered [linsert [lrange $ordered 0 end-1] end-1 $end]
  }
  set changes 0
  foreach before [lrange $order 0 end-1] after [lrange $order 1 end] {
    if {[[$before findITerm CLK] getNet] ne [[$after findITerm CLK] getNet]} {
      incr changes
    }
  }
  foreach inst $ordered {
    [$inst findITerm SI] disconnect
  }
  set previous $first_net
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $end_term disconnect
  $end_term connect $previous
  puts [format "Chain %d: %d flops on %d clock leaves, %d leaf changes before the new order" $chain \
          [llength $ordered] [dict size $leaves] $changes]
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, now with the macros on the tree.
read_constraints $flow_sdc
estimate_parasitics -placement
report_clock_skew -digits 1

# SETUP AND HOLD REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]

# SPARE CELLS
# Groups of spare gates for metal-only ECOs, placed once the tree and the repairs have settled so
# that they take the gaps left and move no logic that timing placed. Their inputs hang on the
# group's tie cell, their outputs stay open, and they are dont_touch for every later repair.
proc box_line {kind box micron} {
  format "%s %.3f %.3f %.3f %.3f" $kind {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {expr {double($value) / $micron}}]
}
set layout_file $build/8_spare_layout.txt
set layout [open $layout_file w]
foreach row [$block getRows] {
  puts $layout [box_line row [$row getBBox] $micron]
}
foreach inst [macro_instances] {
  puts $layout [box_line obstruction [$inst getBBox] $micron]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    puts $layout [box_line cell [$inst getBBox] $micron]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    puts $layout [box_line obstruction [$blockage getBBox] $micron]
  }
}
close $layout
set sites [exec python3 [file join [file dirname [info script]] spare_sites.py] $layout_file \
  --groups $spare_groups --reach [expr {$spare_reach - $spare_reach_allowance}] --max-density $spare_max_density --edge 1.0 \
  {*}$spare_cover_options]
puts [lindex [split $sites \n] 0]

set kinds {INV inv BUF buf NAND2 nand2 NOR2 nor2 AOI21 aoi21 OAI21 oai21 AOI22 aoi22 AO22 ao22 XOR2 xor2 SDFH dff}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group 0
foreach {keyword x y} [lrange [split [string trim [regsub -all {#[^\n]*\n} $sites ""]] " \n"] 0 end] {
  set prefix [format "%sg%02d" $spare_prefix $group]
  set net [odb::dbNet_create $block ${prefix}_tie]
  $net setSigType SIGNAL
  set cells [list [list $spare_tie ${prefix}_tielo_0]]
  foreach {master count} $spare_mix {
    regexp {^([A-Z]+[0-9]*)} $master -> function
    if {![dict exists $kinds $function]} {
      error "spare master $master has no kind"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $master ${prefix}_[dict get $kinds $function]_$index]
    }
  }

  # Two rows of cells, centred on the site and snapped to the row grid; legalization settles them.
  set width 0
  foreach cell $cells {
    set width [expr {$width + [[[ord::get_db] findMaster [lindex $cell 0]] getWidth]}]
  }
  set start_x [expr {round($x * $micron) - $width / 4}]
  set cursor $start_x
  set cursor_y [expr {round($y * $micron) / $row_height * $row_height}]
  foreach cell $cells {
    lassign $cell master_name name
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    if {$cursor - $start_x > $width / 2} {
      set cursor $start_x
      incr cursor_y $row_height
    }
    $inst setLocation $cursor $cursor_y
    $inst setPlacementStatus PLACED
    incr cursor [$master getWidth]
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {$master_name eq $spare_tie} {
        $term connect $net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $term connect $net
      }
    }
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch 1
  incr group
}
puts "Spare cells: $group groups of [expr {[llength $cells] - 1}] gates and a tie cell"

join_module_groups
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "Clock tree, %s corner: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $corner \
          [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_sram_classes "Clock tree"

foreach inst [$block getInsts] {
  if {[string match clkbuf_macro_head_* [$inst getName]]} {
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
      if {[$term getInst] eq $inst} continue
      set name [[$term getInst] getName]/[[$term getMTerm] getName]
      puts [format "%s: clock arrival %.1f ps, slew %.1f ps at the slow corner" $name \
              [get_property [get_pins $name] arrival_max_rise] [get_property [get_pins $name] slew_max_rise]]
    }
  }
}

save_stage 8_cts
