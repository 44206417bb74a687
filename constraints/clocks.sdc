# Clocks, by mode: core_period and fabric_period come from the mode's file

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fabric_period [get_ports fab_clk]

set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -setup 0.50 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fab_clk}]

# Crossings
# Every crossing ends in an ofdmrx_sync or in a register that samples the handshake's steady
# payload: its first stage must see the data within one core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks fab_clk]
# No hold check between the clocks: in func they are asynchronous, and in shift every capture
# pulses one of them alone, so no edge of one captures what the other launched at the same time.
# The bound above stays.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Same bound from the fabric side: register writes reach the core through ofdmrx_sync and the
# payload registers
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fab_clk] -to [get_clocks core_clk]
# No hold check between the clocks, for the reason above
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
