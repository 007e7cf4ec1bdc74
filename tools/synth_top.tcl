# gatesyn script for the top: as synth.tcl, with the banks kept as black boxes on the view named by
# SYNTH_MACRO_LIBS, and the flop with clear that the reset synchronizers need.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the time unit (ps), so the banks' view comes last.
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*.lib*]
}
foreach view $::env(SYNTH_MACRO_LIBS) {
  read_liberty $view
}

# CELL CHOICE
# Every flop but the reset synchronizers' must have a scan twin (DFFHQN to SDFH). The synchronizers
# take DFFASRHQNx1 and stay out of scan. Clock gates come only from the RTL's wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDF* DHL* DLL* ICG*}

# SOURCES
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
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
