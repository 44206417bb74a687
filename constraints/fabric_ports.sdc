# Fabric clock interface: AHB-Lite and interrupt on the north edge; fabric_outside comes from at_mean_arrival

set_input_delay {*}$fabric_outside -max 11.0 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric_outside -max 11.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]

# Reset, func only: shift holds fab_rst_n high by case analysis
if {$sdc_mode eq "func"} {
    # fab_rst_n asserts asynchronously and is released through u_fab_rst: bound it to one fabric period
    set_max_delay -ignore_clock_latency $fabric_period -from [get_ports fab_rst_n]
    # An asynchronous input has no hold requirement; the bound above stays
    set_false_path -hold -from [get_ports fab_rst_n]
}
