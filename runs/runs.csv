run,lanes,stage,cells,area_um2,core_um,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc
synth_lanes8,8,synthesis,61321,4006710,,,,,,,
synth_lanes4,4,synthesis,48064,3897728,,,,,,,
place_lanes8,8,placement,60556,4185517,4716.8 x 1572.2,56.4,0.36,0.00,0.21,0.0946,
