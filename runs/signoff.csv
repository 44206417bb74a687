name,figure,value
ofdmrx,bench_subcarriers_per_kcycle,1000
ofdmrx,cell_area_um2,1.72825e+06
ofdmrx,core_area_um2,4.75605e+06
ofdmrx,core_aspect_ratio,1.80022
ofdmrx,die_area_um2,4.85564e+06
ofdmrx,excepted_endpoints,32864
ofdmrx,exceptions,12
ofdmrx,hold_slack_ns,0.038054
ofdmrx,max_delays_ns,68.7
ofdmrx,period_ns,8.7
ofdmrx,power_mw,82.1787
ofdmrx,setup_slack_ns,0.081815
ofdmrx,synth_cells,74170
ofdmrx,timed_endpoints,71458
ofdmrx,wire_length_um,5.69465e+06
ofdmrx_eco1,bench_subcarriers_per_kcycle,1000
ofdmrx_eco1,cell_area_um2,1.72825e+06
ofdmrx_eco1,core_area_um2,4.75605e+06
ofdmrx_eco1,core_aspect_ratio,1.80022
ofdmrx_eco1,die_area_um2,4.85564e+06
ofdmrx_eco1,excepted_endpoints,32864
ofdmrx_eco1,exceptions,12
ofdmrx_eco1,hold_slack_ns,0.038054
ofdmrx_eco1,max_delays_ns,68.7
ofdmrx_eco1,period_ns,8.7
ofdmrx_eco1,power_mw,82.1804
ofdmrx_eco1,setup_slack_ns,0.081815
ofdmrx_eco1,synth_cells,74238
ofdmrx_eco1,timed_endpoints,71458
ofdmrx_eco1,wire_length_um,5.69898e+06
ofdmrx_eco2,bench_subcarriers_per_kcycle,1000
ofdmrx_eco2,cell_area_um2,1.72825e+06
ofdmrx_eco2,core_area_um2,4.75605e+06
ofdmrx_eco2,core_aspect_ratio,1.80022
ofdmrx_eco2,die_area_um2,4.85564e+06
ofdmrx_eco2,excepted_endpoints,32864
ofdmrx_eco2,exceptions,12
ofdmrx_eco2,hold_slack_ns,0.038054
ofdmrx_eco2,max_delays_ns,68.7
ofdmrx_eco2,period_ns,8.7
ofdmrx_eco2,power_mw,82.1847
ofdmrx_eco2,setup_slack_ns,0.081815
ofdmrx_eco2,synth_cells,74454
ofdmrx_eco2,timed_endpoints,71458
ofdmrx_eco2,wire_length_um,5.70156e+06
