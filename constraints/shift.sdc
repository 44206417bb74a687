# Mode shift: scan shift and capture at 25 MHz on both clocks; scan_en is a timed input
set core_period 40.0
set fabric_period 40.0
set here [file dirname [info script]]
source $here/clocks.sdc

# Test logic
# Test mode: reset synchronizers bypassed so the tester controls reset directly
set_case_analysis 1 [get_ports test_mode]

source $here/common.sdc

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fab_clk]
source $here/core_ports.sdc
source $here/fabric_ports.sdc
source $here/scan_ports.sdc

# scan_en reaches the scan muxes and clock gates of both chains' domains
set_input_delay {*}$core_outside -max $core_tester [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max $fabric_tester [get_ports scan_en] -add_delay
set_input_delay {*}$fabric_outside -min 0.0 [get_ports scan_en] -add_delay

# With the reset synchronizers bypassed, core_rst_n goes straight to the core registers and to
# u_core_state_sync on the fabric clock. The tester drives it on the core clock like scan_en, so it
# gets an arrival here; the set_max_delay in core_ports.sdc still bounds it and hold stays cut.
set_input_delay {*}$core_outside -max $core_tester [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
