# The layout is closed at the 1.2 GHz speed grade, and signed off at it and at the mission clock.
set clk_period 833
set pclk_period 5000
source [file join [file dirname [info script]] bodrog_acl_clocks.sdc]

# scan_en and test_mode stay free, so that placement and repair see the shift paths at the
# functional clocks, hold included, along with the functional paths.
set west_budget 380
set east_budget 470
set apb_budget 2200
set test_budget 0                       ;# the test ports carry no functional data
set reset_budget 0
source [file join [file dirname [info script]] bodrog_acl_ports.sdc]
source [file join [file dirname [info script]] bodrog_acl_banks.sdc]
