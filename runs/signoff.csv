name,figure,value
cathode_readout,bench_accept_latency_cycles,7
cathode_readout,bench_accept_rate_khz,111
cathode_readout,bench_frame_cycles_full,723
cathode_readout,cell_area_um2,674391
cathode_readout,core_area_um2,8.13622e+06
cathode_readout,die_area_um2,8.2678e+06
cathode_readout,excepted_endpoints,44
cathode_readout,exceptions,6
cathode_readout,hold_slack_ns,0.1107
cathode_readout,max_delays_ns,37.425
cathode_readout,period_ns,12.475
cathode_readout,power_mw,121.363
cathode_readout,setup_slack_ns,0.725761
cathode_readout,synth_cells,38104
cathode_readout,timed_endpoints,43382
cathode_readout,wire_length_um,4.48111e+06
