name,figure,value
lpe,bench_frame_cycles,2048
lpe,bench_latency_cycles,20
lpe,cell_area_um2,514756
lpe,core_area_um2,3.72012e+06
lpe,die_area_um2,3.72012e+06
lpe,excepted_endpoints,1838
lpe,exceptions,6
lpe,hold_slack_ns,0.107484
lpe,max_delays_ns,16.5
lpe,period_ns,13.02
lpe,power_mw,123.177
lpe,setup_slack_ns,0.35134
lpe,synth_cells,39948
lpe,timed_endpoints,25720
lpe,wire_length_um,3.11736e+06
