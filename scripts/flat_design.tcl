set corner $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)
set tag [dict get {slow SS fast FF} $corner]

proc need_file {path} {
  if {![file readable $path]} {
    error "missing input: $path"
  }
  return $path
}

proc spef_for {pattern} {
  global tag
  need_file [string map [list CORNER $tag] $pattern]
}

# MESSAGES
# The kit's libraries split some XOR arcs by sense and give some output pins a timing group of
# their own, which the timer reports for every such cell and handles. clk and pclk have no common
# period, which it repeats for every crossing, and the crossings are bounded by set_max_delay.
suppress_msg 1122
suppress_msg 1212
suppress_msg 1010

# LIBRARIES
# One corner a session: with several loaded, generated latencies and views mix the corners.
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
# The bank enters as its own gate netlist, never as its timing view, so that its registers and
# wires are timed in place.
# Tap, fill and decap cells have no timing view and link as empty black boxes, so the link
# warning is silenced, and any other cell without a view stops the run below.
suppress_msg 198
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
puts "Bank copies: [llength $banks] ([join $banks {, }])"
if {[llength $banks] != $::env(FLAT_BANKS)} {
  error "expected $::env(FLAT_BANKS) bank copies in the top, found [llength $banks]"
}

# CONSTRAINTS
# Read before the parasitics, because a load set after read_spef is timed wrongly until the SPEF
# is read again. The top's port budgets count from the mean arrival, which needs the tree.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc [need_file $::env(FLAT_SDC)]} message]
set sdc_text [sta::redirect_string_end]
if {$failed} {
  error $message
}
puts -nonewline $sdc_text
if {[regexp -nocase {warning|error} $sdc_text]} {
  error "$::env(FLAT_SDC): the constraints do not read clean in the flat design"
}
set_propagated_clock [all_clocks]

# The clock gate's model passes the rising edge only on an arc without a condition, which the
# timer drops once a constant makes one of the conditional arcs true. scan_en at 1 in shift does
# that, and the 1,920 registers behind the gates would lose their clock. The gates pass the clock
# in shift, so their test enables are held at 0 here, which keeps that arc and changes nothing
# else of the gate's timing. The timer notes the held value against the propagated one.
if {[info exists ::env(FLAT_MODE)] && $::env(FLAT_MODE) eq "shift"} {
  set gates [get_cells -hierarchical -quiet * -filter "ref_name =~ ICG*"]
  if {![llength $gates]} {
    error "no clock gate found in the shift session"
  }
  suppress_msg 1521
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  puts "Clock gates with their test enable held at 0 in shift: [llength $gates]"
}

# The SRAMs have a typical view only. The top's constraints do not name them, so the session reads
# the bank's own SRAM derate pair, the file that the bank's constraints read, and sets none of its own.
source [file join [file dirname [file normalize [info script]]] .. constraints acl_bank_sram.sdc]

# PARASITICS
# Each copy of the bank gets the bank's own extraction under its instance path.
set top_spef ""
if {$::env(FLAT_TOP_SPEF) ne ""} {
  set top_spef [spef_for $::env(FLAT_TOP_SPEF)]
}
set bank_spef [spef_for $::env(FLAT_BANK_SPEF)]
# The timer's output capture evaluates its body out of reach of local variables, so the SPEF
# messages are collected with the plain redirect.
sta::redirect_string_begin
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach bank $banks {
  read_spef -path $bank $bank_spef
}
set spef_text [sta::redirect_string_end]
puts -nonewline $spef_text
set spef_warnings [regexp -all -nocase -line {^(warning|error)} $spef_text]

# A driver counts as unannotated only where its net has a load, since unloaded outputs (a full
# adder's unused carry, for one) carry no wire at all.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  if {[set pin [get_pins -quiet $name]] ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "unparsed line in the annotation report: $line"
  }
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
puts "Unannotated drivers with loads: [llength $unannotated] [lrange $unannotated 0 4]"

# SPARE FLOPS
# Spare flops have their clock pin tied low, and stay out of every clocked count. A spare found
# with a live clock, or a register of another name with a tied clock, counts as unclocked.
proc spare_clock_pin {pin} {
  set leaf [lindex [split [get_full_name $pin] /] end-1]
  expr {[string match spare_* $leaf] && [sta::pin_sim_logic_value $pin] eq "0"}
}
set spare_clock_pins [lmap pin [all_registers -clock_pins] {
  if {![spare_clock_pin $pin]} continue
  get_full_name $pin
}]
puts "Spare flops with their clock tied low: [llength $spare_clock_pins]"
