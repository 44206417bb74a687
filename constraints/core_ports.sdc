# Core clock interfaces: west and east edges; core_outside comes from at_mean_arrival

# West: subcarriers from both antennas
set_input_delay {*}$core_outside -max 3.9 [get_ports sc_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports sc_*]

# East: LLR out, demapping table in
set_output_delay {*}$core_outside -max 3.5 [get_ports llr_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports llr_*]
set_input_delay {*}$core_outside -max 4.3 [get_ports map_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports map_*]

# Reset, func only: shift holds core_rst_n high by case analysis
if {$sdc_mode eq "func"} {
    # core_rst_n asserts asynchronously and is released through u_core_rst: bound it to one core period
    set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
    # An asynchronous input has no hold requirement; the bound above stays
    set_false_path -hold -from [get_ports core_rst_n]
}
