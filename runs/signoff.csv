name,figure,value
ofdmrx,bench_subcarriers_per_kcycle,1000
ofdmrx,cell_area_um2,1.86694e+06
ofdmrx,core_area_um2,4.75605e+06
ofdmrx,core_aspect_ratio,1.80022
ofdmrx,die_area_um2,4.85564e+06
ofdmrx,excepted_endpoints,32186
ofdmrx,exceptions,12
ofdmrx,hold_slack_ns,0.025078
ofdmrx,max_delays_ns,68.7
ofdmrx,period_ns,8.7
ofdmrx,power_mw,119.778
ofdmrx,setup_slack_ns,0.058444
ofdmrx,synth_cells,74170
ofdmrx,timed_endpoints,70459
ofdmrx,wire_length_um,5.91166e+06
