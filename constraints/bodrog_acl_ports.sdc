source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# WEST KEY BEATS
set west_inputs [get_ports west_*]
set_input_delay {*}$core_edge -max $west_budget $west_inputs
set_input_delay {*}$core_edge -min 0 $west_inputs

# EAST RESULTS
set east_outputs [get_ports east_*]
set_output_delay {*}$core_edge -max $east_budget $east_outputs
set_output_delay {*}$core_edge -min 0 $east_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_edge -max $apb_budget $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -max $apb_budget $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# TEST
# The last chain runs through the pclk registers, every other one through clk registers.
set pclk_chain [expr {[llength [get_ports scan_in*]] - 1}]
set pclk_scan_in [get_ports "scan_in\[$pclk_chain\]"]
set pclk_scan_out [get_ports "scan_out\[$pclk_chain\]"]
set core_scan_in [get_ports -filter "full_name != scan_in\[$pclk_chain\]" scan_in*]
set core_scan_out [get_ports -filter "full_name != scan_out\[$pclk_chain\]" scan_out*]

set test_inputs [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay {*}$core_edge -max $test_budget $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_input_delay {*}$apb_edge -max $test_budget $pclk_scan_in
set_input_delay {*}$apb_edge -min 0 $pclk_scan_in

set_output_delay {*}$core_edge -max $test_budget $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_output_delay {*}$apb_edge -max $test_budget $pclk_scan_out
set_output_delay {*}$apb_edge -min 0 $pclk_scan_out

# RESETS
set_input_delay {*}$core_edge -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$apb_edge -max $reset_budget [get_ports presetn]
set_input_delay {*}$apb_edge -min 0 [get_ports presetn]

# rst_n is asynchronous and is taken in only by the core reset synchronizer, or by its test-mode bypass.
# It is bounded to one core cycle from its pin, and its release is not checked against any clock for hold.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# The synchronizer makes the release safe, so a hold check at its clear pin has no meaning.
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and is synchronized into both pclk and clk, so it has the tighter bound of the two.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports presetn]
# Both synchronizers make the release safe, so no hold check applies.
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Each bit that crosses is either a handshake flag into a two-flop
# synchronizer or data held still until the far side has seen the flag two edges later, so one core
# cycle from launch to capture, without clock latency, is enough.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# The capture edge of an asynchronous clock has no fixed phase, so a hold check on a crossing has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge, the read data and the error flag cross back under the same rule.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
# As above, no hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
