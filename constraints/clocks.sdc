# Clocks, by mode: core_period and fabric_period come from the mode's file

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fabric_period [get_ports fab_clk]

set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -setup 0.50 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fab_clk}]

# Crossings
# The clocks are asynchronous and every crossing ends in an ofdmrx_sync: its first stage must see the data within one core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Hold has no meaning between asynchronous clocks; the bound above stays
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Same bound from the fabric side: register writes reach the core through ofdmrx_sync
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks; the bound above stays
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
