set clk_period 10000
set pclk_period 10000
source [file join [file dirname [info script]] bodrog_acl_clocks.sdc]

# TEST CONTROLS
# Scan shift holds the scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the resets come straight from their pins.
set_case_analysis 1 [get_ports test_mode]

set west_budget 3000
set east_budget 3000
set apb_budget 3000
set test_budget 3000
set reset_budget 3000
source [file join [file dirname [info script]] bodrog_acl_ports.sdc]
