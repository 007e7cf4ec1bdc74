set corner $::env(FLAT_CORNER)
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
read_verilog [need_file $::env(FLAT_BANK_NETLIST)]
read_verilog [need_file $::env(FLAT_TOP_NETLIST)]
link_design bodrog_acl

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
set banks [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == acl_bank"] { get_full_name $cell }]]
if {![llength $banks]} {
  error "the top holds no bank"
}

# CONSTRAINTS
# The constraints of the views, without port drivers, and then each port of the comparison with
# a delay of zero from the clock's own edge and no load, the conditions at which the view's
# tables are read. Uncertainty is left out, as the view leaves it out.
set ::clock_tree_built 1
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

set clock [get_clocks clk]
set inputs [get_ports $::env(FLAT_INPUTS)]
set outputs [get_ports $::env(FLAT_OUTPUTS)]
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs
set_load 0 $outputs

# The SRAMs have a typical view only, with twice the cells' derate, as in the bank's constraints.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# PARASITICS
puts "[clock format [clock seconds] -format %T] parasitics"
# Each copy of the bank gets the bank's own extraction under its instance path.
sta::redirect_string_begin
read_spef [need_file $::env(FLAT_TOP_SPEF)]
foreach bank $banks {
  read_spef -path $bank [need_file $::env(FLAT_BANK_SPEF)]
}
set spef_text [sta::redirect_string_end]
set spef_warnings [regexp -all -nocase -line {^(warning|error)} $spef_text]

# FIGURES
puts "[clock format [clock seconds] -format %T] figures"
# Setup and hold requirement at each input, relative to the clock's edge at its port, and the late
# and early clock-to-output at each output, from the slack at the port itself: with zero delay at
# the port, zero uncertainty and single-cycle checks on clk, an input's setup requirement is the
# period less its setup slack and its hold requirement is minus its hold slack, and an output's
# late clock-to-output is the period less its setup slack and its early one is its hold slack.
# A port without a timed path gets "none".
set period [get_property $clock period]
set report [open $output.new w]
puts $report "corner $corner"
puts $report "banks [llength $banks]"
puts $report "spef_warnings $spef_warnings"

proc figure {port property expression} {
  global period
  set slack [get_property [get_ports $port] $property]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return none
  }
  return [format %.3f [expr $expression]]
}

foreach port [lsort [lmap port $inputs { get_full_name $port }]] {
  foreach edge {rise fall} {
    puts $report "$port setup $edge [figure $port slack_max_$edge {$period - $slack}]"
    puts $report "$port hold $edge [figure $port slack_min_$edge {-$slack}]"
  }
}
# A view's clock-to-output arcs carry no on-chip variation, because the parent derates them as it
# derates any cell's arcs, while check arcs are not derated and so carry it. The outputs are
# therefore timed with the derate taken off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
puts $report "output_derate 1.0"
foreach port [lsort [lmap port $outputs { get_full_name $port }]] {
  foreach edge {rise fall} {
    puts $report "$port late $edge [figure $port slack_max_$edge {$period - $slack}]"
    puts $report "$port early $edge [figure $port slack_min_$edge {$slack}]"
  }
}
close $report
file rename -force $output.new $output
