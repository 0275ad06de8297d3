name,figure,value
gwyniad_avtp,bench_cycles_per_output,16
gwyniad_avtp,bench_latency_excess_cycles,12
gwyniad_avtp,cell_area_um2,789609
gwyniad_avtp,core_area_um2,7.7745e+06
gwyniad_avtp,die_area_um2,7.91259e+06
gwyniad_avtp,excepted_endpoints,10228
gwyniad_avtp,exceptions,16
gwyniad_avtp,hold_slack_ns,0.020228
gwyniad_avtp,max_delays_ns,29.259
gwyniad_avtp,period_ns,9.259
gwyniad_avtp,power_mw,196.08
gwyniad_avtp,setup_slack_ns,0.192259
gwyniad_avtp,synth_cells,60686
gwyniad_avtp,timed_endpoints,54107
gwyniad_avtp,wire_length_um,6.28753e+06
gwyniad_avtp_eco1,bench_cycles_per_output,16
gwyniad_avtp_eco1,bench_latency_excess_cycles,12
gwyniad_avtp_eco1,cell_area_um2,792306
gwyniad_avtp_eco1,cells_changed,387
gwyniad_avtp_eco1,core_area_um2,7.7745e+06
gwyniad_avtp_eco1,die_area_um2,7.91259e+06
gwyniad_avtp_eco1,excepted_endpoints,10228
gwyniad_avtp_eco1,exceptions,16
gwyniad_avtp_eco1,hold_slack_ns,0.02171
gwyniad_avtp_eco1,max_delays_ns,29.259
gwyniad_avtp_eco1,period_ns,9.259
gwyniad_avtp_eco1,power_mw,196.261
gwyniad_avtp_eco1,setup_slack_ns,0.191139
gwyniad_avtp_eco1,synth_cells,60981
gwyniad_avtp_eco1,timed_endpoints,54199
gwyniad_avtp_eco1,wire_length_um,6.33677e+06
gwyniad_avtp_eco2,bench_cycles_per_output,16
gwyniad_avtp_eco2,bench_latency_excess_cycles,12
gwyniad_avtp_eco2,cell_area_um2,791524
gwyniad_avtp_eco2,cells_changed,190
gwyniad_avtp_eco2,core_area_um2,7.7745e+06
gwyniad_avtp_eco2,die_area_um2,7.91259e+06
gwyniad_avtp_eco2,excepted_endpoints,10262
gwyniad_avtp_eco2,exceptions,16
gwyniad_avtp_eco2,hold_slack_ns,0.014249
gwyniad_avtp_eco2,max_delays_ns,29.259
gwyniad_avtp_eco2,period_ns,9.259
gwyniad_avtp_eco2,power_mw,196.294
gwyniad_avtp_eco2,setup_slack_ns,0.13174
gwyniad_avtp_eco2,synth_cells,61931
gwyniad_avtp_eco2,timed_endpoints,54240
gwyniad_avtp_eco2,wire_length_um,6.36178e+06
