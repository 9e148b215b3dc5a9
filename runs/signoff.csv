name,figure,value
lpe,bench_frame_cycles,2048
lpe,bench_latency_cycles,20
lpe,cell_area_um2,506174
lpe,core_area_um2,6.06342e+06
lpe,die_area_um2,6.09843e+06
lpe,excepted_endpoints,1832
lpe,exceptions,6
lpe,hold_slack_ns,0.090132
lpe,max_delays_ns,16.5
lpe,period_ns,13.02
lpe,power_mw,119.548
lpe,setup_slack_ns,0.678227
lpe,synth_cells,39950
lpe,timed_endpoints,25719
lpe,wire_length_um,2.87016e+06
