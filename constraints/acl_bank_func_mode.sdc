# TEST PORTS
# Scan is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# scan_out is read only in scan shift, and the shift mode times it.
set_false_path -to [get_ports scan_out*]
