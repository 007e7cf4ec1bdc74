set clock_period 10000
source [file join [file dirname [info script]] acl_bank_common.sdc]

# TEST PORTS
# Scan shift holds both test controls high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
