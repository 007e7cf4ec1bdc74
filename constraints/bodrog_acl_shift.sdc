set clk_period 10000
set pclk_period 10000
source [file join [file dirname [info script]] bodrog_acl_clocks.sdc]

# TEST CONTROLS
# Scan shift holds the scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the resets come straight from their pins.
set_case_analysis 1 [get_ports test_mode]
# The clock gate's model passes the rising edge only on its arc without a condition, which the timer
# drops once scan_en at 1 makes the enabled arc's condition true, so the 1,920 carry-entry registers
# behind the gates would see no rising edge. The gates' test enables are held at 0 instead, which
# keeps that arc with the gate's own delay and lets those registers' shift paths be timed.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]

set west_budget 3000
set east_budget 3000
set apb_budget 3000
set test_budget 3000
set reset_budget 3000
source [file join [file dirname [info script]] bodrog_acl_ports.sdc]
