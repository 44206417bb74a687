# Mode func: core clock at 115 MHz, fabric clock at 50 MHz
set sdc_mode func
set core_period 8.70
set fabric_period 20.0
set here [file dirname [info script]]
source $here/clocks.sdc

# Test logic
# Functional mode: synchronizers in use, not bypassed
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan muxes and clock-gate test enables select the functional path
set_case_analysis 0 [get_ports scan_en]

source $here/common.sdc

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fab_clk]
source $here/core_ports.sdc
source $here/fabric_ports.sdc
source $here/scan_ports.sdc
