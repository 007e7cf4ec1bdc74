# The layout is closed at the 1.2 GHz speed grade, and signed off at it and at the mission clock.
set clock_period 833
source [file join [file dirname [info script]] acl_bank_common.sdc]

# scan_en and test_mode stay free here, so that placement and repair see the shift paths at the
# functional clock, hold included, and the functional paths at once.

# TEST PORTS
# The test ports carry no functional data and change only in scan shift, so the flow times them
# from the clock edge, as the top's flow does, and repair builds the scan enable tree for a whole
# cycle. The shift mode holds them to their own budget.
set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 0 [get_ports scan_out*]
