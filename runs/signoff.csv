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
lpe_compact,bench_frame_cycles,2048
lpe_compact,bench_latency_cycles,20
lpe_compact,cell_area_um2,598642
lpe_compact,core_area_um2,4.07076e+06
lpe_compact,die_area_um2,4.09965e+06
lpe_compact,excepted_endpoints,1852
lpe_compact,exceptions,6
lpe_compact,hold_slack_ns,0.059017
lpe_compact,max_delays_ns,15.9
lpe_compact,period_ns,11.837
lpe_compact,power_mw,105.452
lpe_compact,setup_slack_ns,0.120359
lpe_compact,synth_cells,45034
lpe_compact,timed_endpoints,25282
lpe_compact,wire_length_um,3.47764e+06
lpe_eco,bench_frame_cycles,2048
lpe_eco,bench_latency_cycles,20
lpe_eco,cell_area_um2,513613
lpe_eco,core_area_um2,6.06342e+06
lpe_eco,die_area_um2,6.09843e+06
lpe_eco,excepted_endpoints,1832
lpe_eco,exceptions,6
lpe_eco,hold_slack_ns,0.020691
lpe_eco,max_delays_ns,16.5
lpe_eco,period_ns,13.02
lpe_eco,power_mw,121.138
lpe_eco,setup_slack_ns,0.388212
lpe_eco,synth_cells,39950
lpe_eco,timed_endpoints,25719
lpe_eco,wire_length_um,2.89091e+06
lpe_fast,bench_frame_cycles,2048
lpe_fast,bench_latency_cycles,20
lpe_fast,cell_area_um2,536378
lpe_fast,core_area_um2,6.06342e+06
lpe_fast,die_area_um2,6.09843e+06
lpe_fast,excepted_endpoints,1848
lpe_fast,exceptions,6
lpe_fast,hold_slack_ns,0.096978
lpe_fast,max_delays_ns,15.9
lpe_fast,period_ns,11.837
lpe_fast,power_mw,101.536
lpe_fast,setup_slack_ns,0.220091
lpe_fast,synth_cells,41872
lpe_fast,timed_endpoints,25799
lpe_fast,wire_length_um,2.95777e+06
lpe_metal,bench_frame_cycles,2048
lpe_metal,bench_latency_cycles,20
lpe_metal,cell_area_um2,583822
lpe_metal,core_area_um2,4.07076e+06
lpe_metal,die_area_um2,4.09965e+06
lpe_metal,excepted_endpoints,1852
lpe_metal,exceptions,6
lpe_metal,hold_slack_ns,0.082014
lpe_metal,max_delays_ns,15.9
lpe_metal,period_ns,11.837
lpe_metal,power_mw,104.571
lpe_metal,setup_slack_ns,0.132829
lpe_metal,synth_cells,42970
lpe_metal,timed_endpoints,26009
lpe_metal,wire_length_um,3.43972e+06
lpe_power,bench_frame_cycles,2048
lpe_power,bench_latency_cycles,20
lpe_power,cell_area_um2,515612
lpe_power,core_area_um2,6.06342e+06
lpe_power,die_area_um2,6.09843e+06
lpe_power,excepted_endpoints,1848
lpe_power,exceptions,6
lpe_power,hold_slack_ns,0.072313
lpe_power,max_delays_ns,16.5
lpe_power,period_ns,13.02
lpe_power,power_mw,94.9228
lpe_power,setup_slack_ns,0.388084
lpe_power,synth_cells,42785
lpe_power,timed_endpoints,25799
lpe_power,wire_length_um,2.93031e+06
