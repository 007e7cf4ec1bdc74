source [file join [file dirname [info script]] common.tcl]

load_stage 4_gplace
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# FLOPS BY CLOCK DOMAIN
set domains {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] ne "NULL" && [lsearch -glob $scan_excluded [$inst getName]] < 0} {
      dict lappend domains [get_name $clock] $inst
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops in bands across the chain's slice, up the west half and down the east half, so
# that the chain starts and ends near the south edge.
proc order_slice {flops} {
  global scan_band micron
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach side [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]] direction {increasing decreasing} {
    set bands {}
    foreach entry $side {
      dict lappend bands [expr {int([lindex $entry 2] / ($scan_band * $micron))}] $entry
    }
    foreach band [lsort -integer -$direction [dict keys $bands]] {
      set across [expr {$band % 2 ? "-decreasing" : "-increasing"}]
      foreach entry [lsort -integer $across -index 1 [dict get $bands $band]] {
        lappend order [lindex $entry 0]
      }
    }
  }
  return $order
}

proc output_net {inst} {
  global block
  set term [$inst findITerm QN]
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create $block "scan_[$inst getId]"]
  }
  $term getNet
}

# CHAINS
# Each domain's flops are cut into as many slices by x as the domain has chains, in the order of
# their scan ports along the south edge.
foreach chain_clock [lsort -unique $scan_clocks] {
  set chains [lsearch -all -exact $scan_clocks $chain_clock]
  set flops [lsort -integer -index 1 [lmap inst [dict get $domains $chain_clock] { list $inst {*}[centre $inst] }]]
  set count [llength $flops]
  set slice_count [llength $chains]
  foreach chain $chains {
    set slice_index [lsearch $chains $chain]
    set first [expr {$slice_index * $count / $slice_count}]
    set last [expr {($slice_index + 1) * $count / $slice_count - 1}]
    set order [order_slice [lmap entry [lrange $flops $first $last] { lindex $entry 0 }]]

    # No chain ends on a synchronizer's first stage.
    set end [lindex $order end]
    if {[lsearch -glob $scan_not_last [$end getName]] >= 0} {
      set order [linsert [lrange $order 0 end-1] end-1 $end]
    }

    set input [$block findBTerm [lindex $scan_inputs $chain]]
    set output [$block findBTerm [lindex $scan_outputs $chain]]
    set previous [$input getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }

    # The RTL ties the scan output low: its tie cell goes, and the port joins the last flop.
    set old [$output getNet]
    foreach term [$old getITerms] {
      set driver [$term getInst]
      $term disconnect
      if {[llength [lmap other [$driver getITerms] { if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue; set other }]] == 0} {
        odb::dbInst_destroy $driver
      }
    }
    $output connect $previous
    odb::dbNet_destroy $old
    puts [format "Chain %d (%s): %d flops, %s to %s" $chain $chain_clock [llength $order] \
            [$input getName] [$output getName]]
  }
}

save_stage 5_stitch
