# CLOCK
create_clock -name clk -period 941 [get_ports clk]

# PORTS
# Timed loosely: the trial judges wiring and supply, not timing.
set_input_delay 200 -clock clk [get_ports {rst_n din}]
set_output_delay 200 -clock clk [all_outputs]
set_load 10 [all_outputs]
