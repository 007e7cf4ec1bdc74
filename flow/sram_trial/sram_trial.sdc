# Trial of turned SRAMs: one clock at the bank's period; the ports are timed loosely, since the
# trial judges wiring and supply, not timing.
create_clock -name clk -period 941 [get_ports clk]
set_input_delay 200 -clock clk [get_ports {rst_n din}]
set_output_delay 200 -clock clk [all_outputs]
set_load 10 [all_outputs]
