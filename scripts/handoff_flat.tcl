set corner $::env(FLAT_CORNER)
set design $::env(FLAT_DESIGN)
set platform $::env(PLATFORM_DIR)
set output $::env(FLAT_OUTPUT)
set tag [dict get {slow SS typical TT fast FF} $corner]

proc need_file {path} {
  if {![file readable $path]} {
    error "missing input: $path"
  }
  return $path
}

# MESSAGES
# The kit's libraries split some XOR arcs by sense and give some output pins a timing group of
# their own, which the timer reports for every such cell and handles. clk and pclk have no common
# period, which it repeats for every crossing.
suppress_msg 1122
suppress_msg 1212
suppress_msg 1010

# LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]]
    if {![llength $found]} {
      error "no $family $vt library for $tag under $platform"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty [need_file $platform/lib/NLDM/fakeram_256x128.lib]

# NETLISTS
# Tap, fill and decap cells have no timing view and link as empty black boxes, so the link
# warning is silenced, and any other cell without a view stops the run below.
suppress_msg 198
puts "[clock format [clock seconds] -format %T] netlists"
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog [need_file $netlist]
}
link_design $design

set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne ""} continue
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    lappend unknown "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unknown]} {
  error "[llength $unknown] connected cells have no timing view: [lrange $unknown 0 4]"
}

# A hardened block inside the design is timed from its own netlist and extraction.
set blocks {}
if {[info exists ::env(FLAT_BLOCK)] && $::env(FLAT_BLOCK) ne ""} {
  set blocks [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $::env(FLAT_BLOCK)"] { get_full_name $cell }]]
  if {![llength $blocks]} {
    error "$design holds no $::env(FLAT_BLOCK)"
  }
}

# CONSTRAINTS
# The constraints of the views, without port drivers, with propagated clocks and no uncertainty,
# as the view leaves it out. The clocks are propagated only once the constraints are read, so
# that the port budgets take no reference register: the timer can neither replace nor remove an
# input delay with a reference pin, and each port below gets delays of its own against each clock.
sta::redirect_string_begin
set failed [catch {read_sdc [need_file $::env(FLAT_SDC)]} message]
set sdc_text [sta::redirect_string_end]
if {$failed} {
  error $message
}
if {[regexp -nocase {warning|error} $sdc_text]} {
  error "$::env(FLAT_SDC): the constraints do not read clean in the flat design:\n$sdc_text"
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# The SRAMs have a typical view only. The top's constraints do not name them, so the session reads
# the bank's own SRAM derate pair, the file that the bank's constraints read, and sets none of its own.
source [file join [file dirname [file normalize [info script]]] .. constraints acl_bank_sram.sdc]

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set clock_ports {}
foreach clock $clocks {
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1} {
    error "clock $clock has [llength $sources] sources, and a view relates its arcs to one pin"
  }
  dict set clock_ports $clock [get_full_name [lindex $sources 0]]
}
set inputs [lsort [lmap port [all_inputs] { get_full_name $port }]]
set inputs [lmap port $inputs { if {$port in [dict values $clock_ports]} continue; set port }]
set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]
if {![llength $inputs] || ![llength $outputs]} {
  error "$design has no data inputs or no outputs"
}

# Each figure is taken against one clock at a time, so the crossings between clocks are cut. The
# outputs have no load, the condition at which the view's tables are read, and it is set before
# the parasitics because a later load is timed wrongly until they are read again.
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch ne $capture} {
      set_false_path -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
unset_input_delay [get_ports $inputs]
unset_output_delay [get_ports $outputs]
set_load 0 [get_ports $outputs]

# A timing model holds no max-delay bound, so the view gives each asynchronous reset the recovery
# check of its synchronizer against the clock. The bounds are taken off here, and those checks timed.
if {[info exists ::env(FLAT_UNBOUNDED)]} {
  foreach port $::env(FLAT_UNBOUNDED) {
    if {![llength [get_ports -quiet $port]]} {
      error "$design has no port $port"
    }
    unset_path_exceptions -setup -from [get_ports $port]
  }
}

# PARASITICS
puts "[clock format [clock seconds] -format %T] parasitics"
# Each copy of a block gets the block's own extraction under its instance path.
sta::redirect_string_begin
read_spef [need_file $::env(FLAT_SPEF)]
foreach block $blocks {
  read_spef -path $block [need_file $::env(FLAT_BLOCK_SPEF)]
}
set spef_text [sta::redirect_string_end]
set spef_warnings [regexp -all -nocase -line {^(warning|error)} $spef_text]

set report [open $output.new w]
puts $report "design $design"
puts $report "corner $corner"
puts $report "blocks [llength $blocks]"
puts $report "spef_warnings $spef_warnings"
foreach clock $clocks {
  puts $report "clock $clock [format %.3f [get_property [get_clocks $clock] period]] [dict get $clock_ports $clock]"
}

# INPUTS
# Setup and hold requirement at each input against each clock, relative to the clock's edge at its
# port: with the port launched at that edge, no output delays and single-cycle checks, an input's
# setup requirement is the period less its setup slack and its hold requirement is minus its hold
# slack. A port without a timed path to the clock gets "none". One that reaches no endpoint at all,
# unused or held by a constant, takes a slack of zero from the timer, so it is found apart.
proc figure {port property expression} {
  global period
  set slack [get_property [get_ports $port] $property]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return none
  }
  return [format %.3f [expr $expression]]
}

set reaching [lmap port $inputs { if {![llength [get_fanout -from [get_ports $port] -endpoints_only]]} continue; set port }]
foreach clock $clocks {
  puts "[clock format [clock seconds] -format %T] inputs against $clock"
  set period [get_property [get_clocks $clock] period]
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $inputs]
  foreach port $inputs {
    set timed [expr {$port in $reaching}]
    foreach edge {rise fall} {
      foreach {kind property expression} [list setup slack_max_$edge {$period - $slack} hold slack_min_$edge {-$slack}] {
        puts $report "$port $clock $kind $edge [expr {$timed ? [figure $port $property $expression] : "none"}]"
      }
    }
  }
  unset_input_delay [get_ports $inputs]
}

# OUTPUTS
# The late and early clock-to-output of each output are its latest and earliest arrival from each
# clock's rising edge at the clock's port. They are read from the arrivals, so that an exception
# to the port (the scan outputs' false path in the functional mode) leaves them as the view has
# them. A view's clock-to-output arcs carry no on-chip variation, because the parent derates them
# as it derates any cell's arcs, while check arcs are not derated and so carry it. The outputs are
# therefore timed with the derate taken off.
puts "[clock format [clock seconds] -format %T] outputs"
set_timing_derate -early 1.0
set_timing_derate -late 1.0
puts $report "output_derate 1.0"
set arrival {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)}
foreach port $outputs {
  sta::redirect_string_begin
  report_arrival -digits 4 [get_ports $port]
  set text [sta::redirect_string_end]
  if {[regexp -all {\(} $text] != [regexp -all $arrival $text]} {
    error "$port: unparsed arrivals: $text"
  }
  set found {}
  foreach {match clock edge rise_early rise_late fall_early fall_late} [regexp -all -inline $arrival $text] {
    if {$clock ni $clocks} {
      error "$port: arrival from $clock, which is no clock of the constraints"
    }
    if {$edge ne "^"} {
      error "$port: arrival from the falling edge of $clock, and the views hold rising-edge arcs alone"
    }
    foreach {key value} [list late,rise $rise_late early,rise $rise_early late,fall $fall_late early,fall $fall_early] {
      if {![string is double -strict $value]} continue
      set pick [expr {[string match late* $key] ? "max" : "min"}]
      if {[dict exists $found $clock,$key]} {
        set value [tcl::mathfunc::$pick [dict get $found $clock,$key] $value]
      }
      dict set found $clock,$key $value
    }
  }
  foreach clock $clocks {
    foreach kind {late early} {
      foreach edge {rise fall} {
        set value none
        if {[dict exists $found $clock,$kind,$edge]} {
          set value [format %.3f [dict get $found $clock,$kind,$edge]]
        }
        puts $report "$port $clock $kind $edge $value"
      }
    }
  }
}
close $report
file rename -force $output.new $output
puts "[clock format [clock seconds] -format %T] figures written"
