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
gwyniad_avtp_eco1,bench_cycles_per_output,16
gwyniad_avtp_eco1,bench_latency_excess_cycles,12
gwyniad_avtp_eco1,cell_area_um2,784570
gwyniad_avtp_eco1,core_area_um2,7.7745e+06
gwyniad_avtp_eco1,die_area_um2,7.91259e+06
gwyniad_avtp_eco1,excepted_endpoints,10312
gwyniad_avtp_eco1,exceptions,16
gwyniad_avtp_eco1,hold_slack_ns,0.040927
gwyniad_avtp_eco1,max_delays_ns,29.259
gwyniad_avtp_eco1,period_ns,9.259
gwyniad_avtp_eco1,power_mw,197.704
gwyniad_avtp_eco1,setup_slack_ns,0.062456
gwyniad_avtp_eco1,synth_cells,61555
gwyniad_avtp_eco1,timed_endpoints,54245
gwyniad_avtp_eco1,wire_length_um,6.31432e+06
gwyniad_avtp_eco2,bench_cycles_per_output,16
gwyniad_avtp_eco2,bench_latency_excess_cycles,12
gwyniad_avtp_eco2,cell_area_um2,781064
gwyniad_avtp_eco2,core_area_um2,7.7745e+06
gwyniad_avtp_eco2,die_area_um2,7.91259e+06
gwyniad_avtp_eco2,excepted_endpoints,10344
gwyniad_avtp_eco2,exceptions,16
gwyniad_avtp_eco2,hold_slack_ns,0.035037
gwyniad_avtp_eco2,max_delays_ns,29.259
gwyniad_avtp_eco2,period_ns,9.259
gwyniad_avtp_eco2,power_mw,197.448
gwyniad_avtp_eco2,setup_slack_ns,-0.006354
gwyniad_avtp_eco2,synth_cells,60898
gwyniad_avtp_eco2,timed_endpoints,54281
gwyniad_avtp_eco2,wire_length_um,6.20411e+06
