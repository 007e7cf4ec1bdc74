source [file join [file dirname [info script]] common.tcl]

# The stage given by IR_STAGE, with its clock tree, before routing.
load_stage $::env(IR_STAGE)
set_layers
estimate_parasitics -placement

# The kit's RC script leaves out the layers above M7, which the analyzer then cannot solve.
if {[info exists ir_layer_rc]} {
  foreach {layer resistance} $ir_layer_rc {
    if {[string match V* $layer]} {
      set_layer_rc -via $layer -resistance $resistance
    } else {
      set_layer_rc -layer $layer -resistance $resistance
    }
  }
}

# ACTIVITY AND POWER
# The timer's own power from an input activity near the workload's, the macros at the settings'
# figures. The estimate ranks placements against each other; sign-off gives the drop that counts.
set_power_activity -input -activity $ir_input_activity -duty 0.5
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $ir_macro_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $ir_macro_mw $master] * 1e-3}]
  }
}

# DROP
set report $::env(IR_REPORT)
set out [open $report w]
foreach net {VDD VSS} {
  set sources $ir_source_options
  if {[info exists ::env(IR_SOURCES)]} {
    lappend sources -vsrc $::env(IR_SOURCES)/$net.csv
  }
  with_output_to_variable text {
    analyze_power_grid -net $net {*}$sources -voltage_file $build/ir_${net}_voltage.csv
  }
  puts -nonewline $text
  if {![regexp {Worstcase IR drop\s*:\s*([0-9.e+-]+)} $text -> drop]} {
    error "analyze_power_grid printed no worst drop for $net"
  }
  set line [format "IR estimate, %s: worst drop %.2f mV, %.3f%% of %.2f V" $net [expr {$drop * 1e3}] \
              [expr {100.0 * $drop / $ir_supply_volts}] $ir_supply_volts]
  puts $line
  puts $out $line
}
close $out
