# gatesyn script: gatesyn tools/synth.tcl, with the design named by the environment
# (SYNTH_TOP, SYNTH_SOURCES, SYNTH_SDC, SYNTH_OUT, PLATFORM_DIR, THREADS).

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the time unit (ps), so the SRAM's view comes last.
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*.lib*]
}
read_liberty $lib_dir/fakeram_256x128.lib

# CELL CHOICE
# Every flop must have a scan twin (DFFHQN to SDFH), and clock gates come only from the RTL's wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDF* DHL* DLL* ICG*}

# HIERARCHY
# SYNTH_KEEP names modules whose borders the layout needs, for example a logic column whose result
# bus must stay as written. Each instance is built in place, with the ports of the text.
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP)
}

# SOURCES
read_rtl -top $top {*}$::env(SYNTH_SOURCES)

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so that sign-off and the
# equivalence check pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out/stages

# RESULTS
write_verilog $out/$top.v
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_results > $out/results.rpt
