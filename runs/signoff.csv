name,figure,value
cathode_readout,bench_accept_latency_cycles,7
cathode_readout,bench_accept_rate_khz,111
cathode_readout,bench_frame_cycles_full,723
cathode_readout,cell_area_um2,673622
cathode_readout,core_area_um2,8.13622e+06
cathode_readout,die_area_um2,8.2678e+06
cathode_readout,excepted_endpoints,44
cathode_readout,exceptions,6
cathode_readout,hold_slack_ns,0.058488
cathode_readout,max_delays_ns,37.425
cathode_readout,period_ns,12.475
cathode_readout,power_mw,121.122
cathode_readout,setup_slack_ns,0.581512
cathode_readout,synth_cells,38104
cathode_readout,timed_endpoints,43382
cathode_readout,wire_length_um,4.48027e+06
cathode_readout_a11,bench_accept_latency_cycles,7
cathode_readout_a11,bench_accept_rate_khz,111
cathode_readout_a11,bench_frame_cycles_full,723
cathode_readout_a11,cell_area_um2,611478
cathode_readout_a11,core_area_um2,8.13622e+06
cathode_readout_a11,die_area_um2,8.2678e+06
cathode_readout_a11,excepted_endpoints,44
cathode_readout_a11,exceptions,6
cathode_readout_a11,hold_slack_ns,0.088306
cathode_readout_a11,max_delays_ns,37.425
cathode_readout_a11,period_ns,12.475
cathode_readout_a11,power_mw,117.014
cathode_readout_a11,setup_slack_ns,0.088385
cathode_readout_a11,synth_cells,38104
cathode_readout_a11,timed_endpoints,43382
cathode_readout_a11,wire_length_um,4.5279e+06
cathode_readout_a12,bench_accept_latency_cycles,7
cathode_readout_a12,bench_accept_rate_khz,111
cathode_readout_a12,bench_frame_cycles_full,723
cathode_readout_a12,cell_area_um2,615549
cathode_readout_a12,core_area_um2,8.13622e+06
cathode_readout_a12,die_area_um2,8.2678e+06
cathode_readout_a12,excepted_endpoints,44
cathode_readout_a12,exceptions,6
cathode_readout_a12,hold_slack_ns,0.087495
cathode_readout_a12,max_delays_ns,37.425
cathode_readout_a12,period_ns,12.475
cathode_readout_a12,power_mw,117.26
cathode_readout_a12,setup_slack_ns,0.150481
cathode_readout_a12,synth_cells,38104
cathode_readout_a12,timed_endpoints,43382
cathode_readout_a12,wire_length_um,4.53168e+06
cathode_readout_b,bench_accept_latency_cycles,7
cathode_readout_b,bench_accept_rate_khz,111
cathode_readout_b,bench_frame_cycles_full,723
cathode_readout_b,cell_area_um2,648254
cathode_readout_b,core_area_um2,7.60633e+06
cathode_readout_b,die_area_um2,7.7347e+06
cathode_readout_b,excepted_endpoints,44
cathode_readout_b,exceptions,6
cathode_readout_b,hold_slack_ns,0.12268
cathode_readout_b,max_delays_ns,37.425
cathode_readout_b,period_ns,12.475
cathode_readout_b,power_mw,119.863
cathode_readout_b,setup_slack_ns,0.393616
cathode_readout_b,synth_cells,38104
cathode_readout_b,timed_endpoints,43382
cathode_readout_b,wire_length_um,4.51197e+06
cathode_readout_b11,bench_accept_latency_cycles,7
cathode_readout_b11,bench_accept_rate_khz,111
cathode_readout_b11,bench_frame_cycles_full,723
cathode_readout_b11,cell_area_um2,612942
cathode_readout_b11,core_area_um2,7.60633e+06
cathode_readout_b11,die_area_um2,7.7347e+06
cathode_readout_b11,excepted_endpoints,44
cathode_readout_b11,exceptions,6
cathode_readout_b11,hold_slack_ns,0.125843
cathode_readout_b11,max_delays_ns,37.425
cathode_readout_b11,period_ns,12.475
cathode_readout_b11,power_mw,117.116
cathode_readout_b11,setup_slack_ns,0.111785
cathode_readout_b11,synth_cells,38104
cathode_readout_b11,timed_endpoints,43382
cathode_readout_b11,wire_length_um,4.52347e+06
cathode_readout_b12,bench_accept_latency_cycles,7
cathode_readout_b12,bench_accept_rate_khz,111
cathode_readout_b12,bench_frame_cycles_full,723
cathode_readout_b12,cell_area_um2,616995
cathode_readout_b12,core_area_um2,7.60633e+06
cathode_readout_b12,die_area_um2,7.7347e+06
cathode_readout_b12,excepted_endpoints,44
cathode_readout_b12,exceptions,6
cathode_readout_b12,hold_slack_ns,0.047056
cathode_readout_b12,max_delays_ns,37.425
cathode_readout_b12,period_ns,12.475
cathode_readout_b12,power_mw,117.369
cathode_readout_b12,setup_slack_ns,0.119541
cathode_readout_b12,synth_cells,38104
cathode_readout_b12,timed_endpoints,43382
cathode_readout_b12,wire_length_um,4.52684e+06
