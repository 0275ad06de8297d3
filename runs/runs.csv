run,lanes,stage,cells,area_um2,core_um,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,run_time_min,commit
synth_lanes8,8,synthesis,61321,4006710,,,,,,,,,
synth_lanes4,4,synthesis,48064,3897728,,,,,,,,,
place_lanes8,8,placement,60556,4185517,4716.8 x 1572.2,56.4,0.36,0.00,0.21,0.0946,,,
route_a_lanes8,8,sign-off,77349,4183982,4719.1 x 1572.2,57.3,-3.293,-97.31,0.087,0,0,,
route_b_lanes8,8,sign-off,79050,4188715,4719.1 x 1572.2,57.3,-0.279,-2.43,0.123,0,1,,
route_c_lanes8,8,sign-off (timing and decks),79543,4194282,4719.1 x 1572.2,57.4,-0.101,-0.28,0.118,0,0,,
route_d_lanes8,8,sign-off (timing and limits),,,4828.62 x 1610.24,,0.230,0.00,0.069,,,,
route_e_lanes8,8,sign-off (whole run 5),79389,4266436,4828.16 x 1610.24,54.9,0.067,0.00,0.043,0,1,,
route_e_fix_lanes8,8,sign-off (whole run 7; SIGNOFF PASS),79389,4266436,4828.16 x 1610.24,54.9,0.073,0.00,0.043,0,0,,
release1_base,8,make signoff stopped after the base timing checks (recovery -0.742 and setup -0.312 ns at ss),,,4828.16 x 1610.24,,-0.742,,,0,,,3fd157c
release2_base,8,whole sign-off (SIGNOFF FAIL: electrical 1 slew pin),78302,779748,4828.16 x 1610.24,54.9,0.102,0.00,0.038,0,0,,d1cfdc3
release2_eco1,8,ECO stage and flow timing; sign-off --only frozen slack electrical goals,,,4828.16 x 1610.24,,0.141,0.00,0.048,0,,,d1cfdc3
release2_eco2,8,ECO stage and flow timing; sign-off --only frozen slack electrical goals,,,4828.16 x 1610.24,,0.045,0.00,0.046,0,,,d1cfdc3
release3_base,8,whole sign-off in make signoff (SIGNOFF PASS; run time is the sign-off's),78305,779780,4828.16 x 1610.24,54.9,0.102,0.00,0.038,0,0,77,5221415
release3_eco1,8,ECO stage; sign-off --only frozen slack electrical goals (524 added; 0 moved),,784570,4828.16 x 1610.24,,0.062,0.00,0.041,0,,,5221415
release3_eco2,8,ECO stage; sign-off --only frozen slack electrical goals (104 added; 0 moved; 3 setup endpoints miss),,781064,4828.16 x 1610.24,,-0.381,-0.764,0.036,0,,,5221415
release3_eco1_whole,8,whole sign-off of ECO 1 rebuilt on the attempt 3 base (SIGNOFF FAIL: clocks; record; goals open),,784570,4828.16 x 1610.24,,0.062,0.00,0.041,0,0,65,e6dd587
release4_base,8,whole sign-off in make signoff (SIGNOFF PASS; run time is the sign-off's),78305,779780,4828.16 x 1610.24,54.9,0.102,0.00,0.038,0,0,84,f03fb94
release4_eco1,8,whole sign-off in make signoff (SIGNOFF OPEN: goals; 531 added; 0 moved),78858,784616,4828.16 x 1610.24,,0.063,0.00,0.041,0,0,89,f03fb94
release4_eco2,8,sign-off --only every check but drc and lvs (SIGNOFF FAIL: equiv; rtl; gatesim; slack; record),78458,781276,4828.16 x 1610.24,,-0.450,,0.035,0,,,f03fb94
eco_t14_eco1_whole,8,whole sign-off of ECO 1 (SIGNOFF OPEN: goals; 572 added; 0 moved; DEF identical to 8c33cac's),78886,784507,4828.16 x 1610.24,54.9,0.082,0.00,0.041,0,0,94,8c33cac
eco_8c33cac_eco2_whole,8,whole sign-off of ECO 2 (SIGNOFF FAIL on three stale pending rows only; open: slack; record; 121 added; 0 moved),78441,781203,4828.16 x 1610.24,,-0.555,-1.752,0.033,0,0,87,8c33cac
release5_base,8,whole sign-off in make signoff (SIGNOFF PASS; run time is the sign-off's),78305,779780,4828.16 x 1610.24,54.9,0.102,0.00,0.038,0,0,72,41b8537
release5_eco1,8,whole sign-off in make signoff (SIGNOFF OPEN: goals; 572 added; 0 moved),78886,784507,4828.16 x 1610.24,54.9,0.082,0.00,0.041,0,0,78,41b8537
release5_eco2,8,whole sign-off by hand on the release build after make signoff (SIGNOFF OPEN: slack; recovery -0.006 on 3 pins; data paths +0.158; 282 added; 0 moved),78600,782364,4828.16 x 1610.24,,-0.006,-0.02,0.035,0,0,76,903d47c
release6_base_first,8,whole sign-off by hand (SIGNOFF FAIL: drc ct.1_b on 3 contacts; clock slew 160.5 ps at tt),,,4828.16 x 1610.24,,0.074,0.00,0.101,0,6,36,bf3f0c3
release6_base,8,whole sign-off by hand with --record (SIGNOFF PASS),80961,789609,4828.16 x 1610.24,55.0,0.192,0.00,0.020,0,0,32,c0ca366
release6_eco1,8,whole sign-off by hand with --record (SIGNOFF OPEN: goals; 387 added; 0 moved),81348,792306,4828.16 x 1610.24,55.0,0.191,0.00,0.022,0,0,34,a39757e
release6_eco2,8,whole sign-off by hand with --record (SIGNOFF FAIL: goals; cells_moved 4 against 0; 173 added),81210,791520,4828.16 x 1610.24,55.0,0.132,0.00,0.014,0,0,37,05505e2
release7_base,8,whole sign-off in one clean make signoff with --record (SIGNOFF PASS),80961,789609,4828.16 x 1610.24,55.0,0.192,0.00,0.020,0,0,32,b64ce84
release7_eco1,8,whole sign-off in one clean make signoff with --record (SIGNOFF OPEN: goals; cells_changed 387 against 300; 387 added),81348,792306,4828.16 x 1610.24,55.0,0.191,0.00,0.022,0,0,34,b64ce84
release7_eco2,8,whole sign-off in one clean make signoff with --record (SIGNOFF PASS; cells_changed 190),81210,791524,4828.16 x 1610.24,55.0,0.132,0.00,0.014,0,0,36,b64ce84
