# SRAM PATH CLASSES
# The four classes of paths at the bank's SRAMs, each reported as its worst slack and its count of
# failing ends, so that the flow's stages, the bank's class sessions and flat timing give the same
# lines and can be compared:
#   sram_read   from the SRAM's clock (its output arcs) into the E4 registers
#   sram_write  from the E2 registers and the maintenance registers into the SRAM's inputs
# each at setup (max) and hold (min). Sourced by a timing session with the design linked and the
# constraints read; the SRAMs are found by their master.

proc sram_class_instances {} {
  set cells [get_cells -hierarchical -quiet * -filter "ref_name == fakeram_256x128"]
  if {![llength $cells]} {
    error "no SRAM instance (fakeram_256x128) in the design"
  }
  return $cells
}

# Worst slack and failing-end count of the paths that the arguments select, for one check kind;
# "none" when no path is timed, which the caller treats as a failure.
proc sram_class_figure {kind args} {
  set ends [find_timing_paths -path_delay [dict get {setup max hold min} $kind] -group_path_count 100000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack {*}$args]
  set worst ""
  set failing 0
  set count 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack eq "" || abs($slack) > 1e9} continue
    incr count
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return [list none 0 0]
  }
  return [list $worst $failing $count]
}

# One line a class and kind: "sram_read setup -70.2 956 1008" (slack in the session's time unit,
# ps with the kit's libraries; failing ends; timed ends).
# With corner given, the figures are the corner's in a session that loads several.
proc sram_class_lines {{corner ""}} {
  set srams [sram_class_instances]
  set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set lines {}
  foreach kind {setup hold} {
    foreach {class selection} [list sram_read [list -from $srams] sram_write [list -to $srams]] {
      lassign [sram_class_figure $kind {*}$selection {*}$corner_args] worst failing count
      if {$worst eq "none"} {
        error "no timed path in the class $class at $kind"
      }
      lappend lines [format "%s %s %.1f %d %d" $class $kind $worst $failing $count]
    }
  }
  return $lines
}
