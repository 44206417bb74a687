# Scan chains: eight on the core clock (scan_in/scan_out 0 to 7), one on the fabric clock (8).
# The tester drives and strobes at 20% of the chain clock's period from its edge.

set core_tester [expr {0.2 * [get_property [get_clocks core_clk] period]}]
set fabric_tester [expr {0.2 * [get_property [get_clocks fab_clk] period]}]

set_input_delay {*}$core_outside -max $core_tester [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max $core_tester [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay {*}$fabric_outside -max $fabric_tester [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_outside -max $fabric_tester [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[8]}]
