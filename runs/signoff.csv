name,figure,value
edec,bench_cycles,138827
edec,bench_lane_msps,77.25
edec,bench_msps,231.74
edec,bench_window_end_ns,165235
edec,bench_window_start_ns,6327
edec,cell_area_um2,12758.8
edec,core_area_um2,55152.2
edec,die_area_um2,55152.2
edec,excepted_endpoints,15455
edec,exceptions,22
edec,hold_slack_ns,0.011153
edec,max_delays_ns,11.176
edec,period_ns,26.04
edec,power_mw,48.8193
edec,setup_slack_ns,0.035926
edec,synth_cells,71717
edec,timed_endpoints,72563
edec,wire_length_um,562923
edec4,bench_cycles,138849
edec4,bench_lane_msps,77.25
edec4,bench_msps,308.99
edec4,bench_window_end_ns,165236
edec4,bench_window_start_ns,6329.3
edec4,cell_area_um2,16225.4
edec4,core_area_um2,67689.4
edec4,die_area_um2,67830
edec4,excepted_endpoints,18055
edec4,exceptions,22
edec4,hold_slack_ns,0.009847
edec4,max_delays_ns,11.176
edec4,period_ns,26.04
edec4,power_mw,64.1658
edec4,setup_slack_ns,0.037258
edec4,synth_cells,89148
edec4,timed_endpoints,91189
edec4,wire_length_um,759198
