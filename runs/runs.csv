run,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth_first,c6b043b,synthesis,,,,,,22473
place_first,2e9f35f with a receive lane edit,placement,-0.402,-1168.0,-0.007,,,24481
place_scan_enable_tree,c6b043b,placement,-0.038,-211.5,-0.007,,,24589
place_scan_enable_tree,c6b043b,global route estimate,-0.112,-210.8,-0.007,0,,24589
place_ci_clone,cc46e7a,placement,-0.053,-100.7,-0.006,,,24531
place_ci_clone,cc46e7a,global route estimate,-0.104,-60.5,,,,24531
place_ci_clone,b63e81e,placement,-0.071,-224.9,-0.007,,,24730
place_ci_clone,b63e81e,global route estimate,-0.108,-150.5,,,,24730
place_c16,f9950c2 with NUM_CARRIERS=16,placement,0.040,0.0,-0.008,,,24239
ci_c16,1d38d4a,placement,0.040,0.0,-0.008,,,24239
route_first,f9950c2 with NUM_CARRIERS=16,clock tree,0.002,0.0,-0.085,,,26107
route_first,f9950c2 with NUM_CARRIERS=16,global route probe (3 overflow iterations),,,,195,,26107
full_c16,ade1057 (flow e942cfd),clock tree,0.0016,0.0,-0.050,,,26283
full_c16,ade1057 (flow e942cfd),global route,-0.0008,-0.0008,-0.024,0,,26384
full_c16,ade1057 (flow f9753db),detailed route,0.0122,0.0,-0.020,0,0,26384
full_c16,ade1057 (flow 2d306af),ECO,0.0114,0.0,0.0046,,0,
full2_c16,ade1057 (flow 4e8d925),clock tree,0.0016,0.0,-0.023,,,26353
full2_c16,ade1057 (flow 4e8d925),global route,-0.0206,-0.0380,-0.022,0,,26444
full2_c16,ade1057 (flow 4e8d925),detailed route,0.0042,0.0,-0.013,0,0,26444
full2_c16,ade1057 (flow 4e8d925),ECO,0.0042,0.0,0.0040,,0,26447
full2_c16,ade1057 (flow 4e8d925),sign-off (SIGNOFF OPEN: clocks),0.006864,0.0,0.003957,,0,
full3_c16,ade1057 (flow af517f2),global route,-0.0201,-0.0212,0.0063,0,,26451
full3_c16,ade1057 (flow af517f2),detailed route,0.0012,0.0,-0.0043,0,0,
full3_c16,ade1057 (flow c2088f1),ECO,0.0019,0.0,-0.0007,,0,
full3_c16,ade1057 (flow 4e225c6),ECO in rounds (stopped in round 2),0.0019,0.0,-0.0007,,0,
full3_c16,ade1057 (flow 01c0338),ECO in rounds,0.0019,0.0,0.0038,,0,26454
full4_c16,ade1057 (flow c569363),tree,-0.0039,-0.0047,-0.0053,,,26807
full4_c16,ade1057 (flow c569363),global route,0.0003,0.0,0.0016,0,,26835
full3b_c16,ade1057 (flow 7cfbdc2),ECO in rounds on full3_c16's route,0.0019,0.0,0.0038,,0,26454
full5_c16,ade1057 (flow b301cfc),tree,-0.0043,-0.0054,0.0118,,,
full5_c16,ade1057 (flow b301cfc),global route,-0.0125,-0.0125,0.0112,0,,
full5_c16,ade1057 (flow b301cfc),detailed route,0.0096,0.0,-0.0007,,0,
full5_c16,ade1057 (flow 34521b7),ECO,0.0096,0.0,0.0070,,0,
full5_c16,ade1057 (flow 34521b7),sign-off (SIGNOFF PASS),0.003703,0.0,0.005913,,0,
full8_c16,ade1057 (flow a6f73d3),global route,-0.0125,-0.0125,0.0112,0,,
full8_c16,ade1057 (flow a6f73d3),detailed route,0.0096,0.0,-0.0007,,0,
full8_c16,ade1057 (flow a6f73d3),ECO and leaf mend,0.0096,0.0,0.0070,,0,
full8_c16,ade1057 (flow a6f73d3),sign-off (SIGNOFF PASS),0.003703,0.0,0.005913,,0,
full10_c16,ade1057 (flow 968aaeb),ECO and leaf mend,0.0081,0.0,0.0059,,0,
full10_c16,ade1057 (flow 968aaeb),sign-off (SIGNOFF PASS),0.003703,0.0,0.005913,,0,
full11_c16,ade1057 (flow 83bbe58),ECO and leaf mend,0.0066,0.0,0.0067,,0,
full11_c16,ade1057 (flow 83bbe58),sign-off (SIGNOFF PASS),0.002386,0.0,0.006735,,0,
full12_c16,ade1057 (flow 240434f),ECO and leaf mend,0.0066,0.0,0.0067,,0,
full12_c16,ade1057 (flow 240434f),sign-off (SIGNOFF PASS),0.002386,0.0,0.006735,,0,
full13_c16,ade1057 (flow c8ed670),ECO with leaf and trunk mend,0.0071,0.0,0.0064,,0,
full13_c16,ade1057 (flow c8ed670),sign-off (SIGNOFF PASS),0.003374,0.0,0.006371,,0,
full14_c16,ade1057 (flow c8ed670),sign-off (SIGNOFF PASS),0.003374,0.0,0.006371,,0,
full15_c16 (third start),ade1057 (flow b0e3031),tree stage setup repair; stopped before the route,-0.0475,-57.8,,,,
full15_c16 (fifth start),ade1057 (flow 08db264),tree stage setup repair,-0.0367,-55.5,,,,
full15_c16 (fifth start),ade1057 (flow 08db264),global route before repair; its repair stopped with GRT-0228,-0.0564,-22.1,0.0079,0,,
full15_c16 (sixth start),ade1057 (flow 07cf19e),tree stage setup repair,-0.0446,-57.3,0.0128,,,
full15_c16 (sixth start),ade1057 (flow 07cf19e),global route after repair,-0.0324,-1.5,0.0103,0,,
full16_c16,ade1057 (flow a687841),tree stage setup repair,-0.0539,-65.3,0.0128,,,
full16_c16,ade1057 (flow a687841),global route after repair,-0.0081,-0.065,0.0103,0,,
full16_c16,ade1057 (flow a687841),route (all paths; scan_en alone +9.9 ps at SS),-0.0003,-0.0003,-0.0033,,0,
full17_c16,ade1057 (flow a687841),route (all paths; scan_en alone +9.8 ps at SS),-0.0017,-0.0017,-0.0034,,0,
full18_c16,ade1057 (flow a687841),global route after repair,-0.0081,-0.065,0.0103,0,,
full18_c16,ade1057 (flow a687841),route (all paths; scan_en alone +9.9 ps at SS),-0.0003,-0.0003,-0.0033,,0,
