name,figure,value
gwyniad_avtp,bench_cycles_per_output,16
gwyniad_avtp,bench_latency_excess_cycles,12
gwyniad_avtp,cell_area_um2,781876
gwyniad_avtp,core_area_um2,7.7745e+06
gwyniad_avtp,die_area_um2,7.91259e+06
gwyniad_avtp,excepted_endpoints,10312
gwyniad_avtp,exceptions,16
gwyniad_avtp,hold_slack_ns,0.043221
gwyniad_avtp,max_delays_ns,29.259
gwyniad_avtp,period_ns,9.259
gwyniad_avtp,power_mw,198.375
gwyniad_avtp,setup_slack_ns,0.073418
gwyniad_avtp,synth_cells,60881
gwyniad_avtp,timed_endpoints,54153
gwyniad_avtp,wire_length_um,6.19929e+06
