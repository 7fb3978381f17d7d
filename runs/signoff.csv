name,figure,value
edec,bench_cycles,138827
edec,bench_lane_msps,77.25
edec,bench_msps,231.74
edec,bench_window_end_ns,165238
edec,bench_window_start_ns,6328.1
edec,cell_area_um2,12731
edec,core_area_um2,55152.2
edec,die_area_um2,55152.2
edec,excepted_endpoints,15301
edec,exceptions,22
edec,hold_slack_ns,0.005535
edec,max_delays_ns,11.176
edec,period_ns,26.04
edec,power_mw,48.2918
edec,setup_slack_ns,0.163385
edec,synth_cells,71136
edec,timed_endpoints,71987
edec,wire_length_um,570149
