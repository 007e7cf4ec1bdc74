# CLOCK
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only: its derate pair stands in a file of its own, which every
# session that times the bank reads.
source [file join [file dirname [info script]] acl_bank_sram.sdc]

# PORT ENVIRONMENT
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Each bank port has one register just inside the south edge (E2 on the way in, E5 and the counter
# snapshots on the way out), so the bank needs about 150 ps of the cycle at its pins. The rest goes to
# the top, whose wires run up to 350 um from the centre on M6 and M7: inputs arrive at 65% of the
# period and outputs are due by 35%.
# Each functional input is launched by a top register on the same balanced tree and crosses at
# least a buffer and the channel, so it is credited with 47 ps as its earliest arrival, in both
# modes and at both speed grades. The credit is in ps, not a share of the period, because it stands
# for a register, a buffer and a wire; flat timing of both levels times the real hold. With no credit, 573 of the 680 hold buffers of b38 padded the
# paths from the ports into the E2 registers. The test ports come from the top's own ports through
# buffers alone, so they get no credit.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget [expr {0.65 * $clock_period}]
set input_earliest 47
set output_budget [expr {0.65 * $clock_period}]

set functional_inputs [get_ports {rst_n req_* mnt_* cnt_take}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $input_budget [concat $functional_inputs $test_inputs]
set_input_delay {*}$outside -min $input_earliest $functional_inputs
set_input_delay {*}$outside -min 0 $test_inputs

set bank_outputs [get_ports {ret_* cnt_sec* cnt_ded* scan_out*}]
set_output_delay {*}$outside -max $output_budget $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs
