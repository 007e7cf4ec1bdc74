# TEST CONTROLS
# Scan and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

set west_budget 380
set east_budget 470
set apb_budget 2200
set test_budget 0                       ;# the test ports carry no functional data
set reset_budget 0
source [file join [file dirname [info script]] bodrog_acl_ports.sdc]
source [file join [file dirname [info script]] bodrog_acl_banks.sdc]

# SCAN PORTS
# The chains are loaded only in scan shift, which the shift mode times.
set_false_path -from [get_ports scan_in*]
# The chains are read only in scan shift, which the shift mode times.
set_false_path -to [get_ports scan_out*]
