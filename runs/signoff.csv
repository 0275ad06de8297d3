name,figure,value
gwyniad_avtp,bench_cycles_per_output,16
gwyniad_avtp,bench_latency_excess_cycles,12
gwyniad_avtp,cell_area_um2,774254
gwyniad_avtp,core_area_um2,7.41924e+06
gwyniad_avtp,die_area_um2,7.55419e+06
gwyniad_avtp,excepted_endpoints,10312
gwyniad_avtp,exceptions,16
gwyniad_avtp,hold_slack_ns,0.123437
gwyniad_avtp,max_delays_ns,29.259
gwyniad_avtp,period_ns,9.259
gwyniad_avtp,power_mw,197.118
gwyniad_avtp,setup_slack_ns,-0.27937
gwyniad_avtp,synth_cells,61352
gwyniad_avtp,timed_endpoints,54008
gwyniad_avtp,wire_length_um,6.61537e+06
