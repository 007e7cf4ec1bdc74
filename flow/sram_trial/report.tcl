source [file join [file dirname [info script]] .. common.tcl]

load_stage 4_route
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# MARKERS BY PLACE
# Each marker of the detailed route is put with the SRAM pin edge that it touches (within 0.1 um
# of an edge that has pins), or with the channel, and with the supply where one of its sources
# is a supply net.
set edges {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set pin [[$inst findITerm {rd_out[0]}] getBBox]
  lappend edges [expr {[$pin yMin] == [$box yMin] ? [$box yMin] : [$box yMax]}]
}
set text [read [open $build/4_route_drc.rpt]]
set counts {}
set total 0
foreach {all type sources y1 y2 layer} [regexp -all -inline \
    {violation type: ([^\n]*)\n\tsrcs: ([^\n]*)\n\tbbox = \( ?[0-9.]+, ([0-9.]+) ?\) - \( ?[0-9.]+, ([0-9.]+) ?\) on Layer (\S+)} $text] {
  set place channel
  foreach edge $edges {
    if {abs(($y1 + $y2) / 2 * $micron - $edge) <= 0.1 * $micron} {
      set place pin_edge
    }
  }
  set with [expr {[regexp {net:VDD|net:VSS} $sources] ? "supply" : ([regexp {inst:} $sources] ? "obstruction" : "signal")}]
  dict incr counts "$place $layer $type, against $with"
  incr total
}
set listed [regexp -all {violation type:} $text]
if {$listed != $total} {
  error "4_route_drc.rpt: $listed markers listed, $total read"
}
puts "Route: $total markers"
foreach key [lsort [dict keys $counts]] {
  puts [format "Route:   %5d %s" [dict get $counts $key] $key]
}

# GRID CHECK
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/5_report_$net.rpt} message]} {
    puts "Grid: $net fails the check: $message"
  } else {
    puts "Grid: $net passes the check"
  }
}

# STRAPS
set straps 0
set stripes 0
foreach inst [macro_instances] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
    foreach mpin [[$term getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] eq "M4"} {
          incr stripes
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
        foreach inst [macro_instances] {
          set box [$inst getBBox]
          if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
            incr straps
          }
        }
      }
    }
  }
}
puts "Straps: $straps M5 straps lie wholly over the SRAMs, on $stripes M4 supply stripes"

# IR ESTIMATE
# Each SRAM draws the settings' power; each cell of the channel its area's share of the bank's
# logic power per um2 of rows. The top's M6 straps are the sources.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set power [expr {$sram_power_mw * 1e-3}]
  } else {
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set power [expr {$area * $logic_power_mw_per_um2 * 1e-3}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}
set_pdnsim_source_settings -strap_track_pitch 10
foreach net {VDD VSS} {
  with_output_to_variable text {analyze_power_grid -net $net -source_type STRAPS -voltage_file $build/5_report_${net}_voltage.csv}
  puts -nonewline $text
  if {![regexp {Worstcase IR drop\s*:\s*([0-9.e+-]+)} $text -> drop]} {
    error "analyze_power_grid printed no worst drop for $net"
  }
  puts [format "IR: %s worst drop %.2f mV" $net [expr {$drop * 1e3}]]
}

save_stage 5_report
