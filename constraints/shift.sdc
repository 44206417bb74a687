# Mode shift: scan shift and capture at 25 MHz on both clocks; scan_en is a timed input
set sdc_mode shift
set core_period 40.0
set fabric_period 40.0
set here [file dirname [info script]]
source $here/clocks.sdc

# Test logic
# Test mode: reset synchronizers bypassed, so the reset pins reach the registers directly
set_case_analysis 1 [get_ports test_mode]
# The scan protocol releases both resets before the first shift and keeps them high until after the
# last capture, so no reset edge meets a test clock edge. Stuck-at faults on the registers' reset
# pins are therefore not covered by scan capture.
set_case_analysis 1 [get_ports {core_rst_n fab_rst_n}]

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
