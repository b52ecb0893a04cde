run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synth_first_counts,pbc_slice,synthesis,,,,,,4248.2
synth_first_counts,graupel_pbc,synthesis,,,,,,4480.0
place_slice,pbc_slice,global placement,150.0,0.0,27.8,0.192,,4539
place_slice,pbc_slice,detailed placement,148.5,0.0,27.7,0.192,,4539
place_top,graupel_pbc,global placement,-211.8,-1954.9,28.3,0.193,,
place_top,graupel_pbc,repair,0.3,0.0,28.3,0.193,,
place_top,graupel_pbc,detailed placement,1.1,0.0,28.4,0.193,,78006
place_top_rerun,graupel_pbc,detailed placement,0.8,0.0,28.3,,,
scan_stitch,pbc_slice,scan stitch,,,,,,
scan_stitch,graupel_pbc,scan stitch,,,,,,
place_top_lookahead,graupel_pbc,detailed placement,-8.4,-8.4,28.3,,,
place_top_a49aec3,graupel_pbc,detailed placement,1.7,0.0,28.4,,,
cts_slice,pbc_slice,clock tree,38.1,0.0,15.9,,,
cts_slice_own_channels,pbc_slice,clock tree,15.2,0.0,15.7,,,
route_slice,pbc_slice,global route repaired,18.6,0.0,16.0,0,,
route_slice_own_channels,pbc_slice,global route repaired,27.6,0.0,16.0,0,,
route_slice_detail,pbc_slice,detailed route (not converged),,,,,3123,
cts_top,graupel_pbc,clock tree,-36.2,-426.8,9.8,,,
route_top,graupel_pbc,global route repaired,-71.1,-404.1,3.1,0,,78788
signoff_slice,pbc_slice,sign-off (whole run),80.9,0.0,7.5,0,0,3136.3
gatesim_slice,pbc_slice,gate simulation (24 of 24 items),,,,,,
route_top,graupel_pbc,global route repaired,-27.1,-111.3,10.0,0,,
route_top_detail,graupel_pbc,detailed route extracted (ECO input),9.6,0.0,-6.0,,0,
signoff_top,graupel_pbc,sign-off (whole run),-40.5,,-150.3,0,0,
flat_timing,both,flat timing (func slow),-67.3,-1282.0,-14.6,,,
signoff_slice_rebuild,pbc_slice,sign-off (whole run; electrical and record fail),88.8,,10.8,0,0,3131.4
closure_top_rebuild1,graupel_pbc,detailed placement,1.2,0.0,28.3,,,
closure_top_rebuild1,graupel_pbc,clock tree repaired,10.6,0.0,9.7,,,
closure_top_rebuild1,graupel_pbc,global route,-71.3,-831.3,-1.6,0,,
closure_top_rebuild1,graupel_pbc,global route repaired,-3.5,-3.5,9.8,0,,78937
closure_slice_eco,pbc_slice,final ECO,88.8,0.0,10.8,,0,
clock_gates_top,graupel_pbc,clock tree repaired (AXI regions),-16.9,-24.8,9.1,,,
clock_gates_top,graupel_pbc,clock tree repaired (gates fed early),10.2,0.0,9.4,,,
release_1_0,pbc_slice,sign-off,88.8,0.0,10.8,,0,3133.1
release_1_0,graupel_pbc,sign-off,10.0,0.0,-71.1,,19,6229.0
hold_shift_top,graupel_pbc,ECO trial 1 on release 1.0 (timing only),3.2,0.0,3.2,,0,
hold_shift_top,graupel_pbc,ECO trial 2 on release 1.0 (timing only),2.8,0.0,2.4,,0,
hold_shift_top,graupel_pbc,ECO trial 3 on release 1.0 (timing only),3.3,0.0,1.9,,0,
closure_top_rebuild2,pbc_slice,sign-off,88.8,0.0,10.8,,0,3133.1
closure_top_rebuild2,graupel_pbc,placement,-2.5,-2.5,28.2,,,
closure_top_rebuild2,graupel_pbc,clock tree repaired,-7.2,-7.2,9.5,,,
closure_top_rebuild2,graupel_pbc,global route repaired,-3.1,-3.1,7.9,,,
closure_top_rebuild2,graupel_pbc,detailed route,,,,,0,
closure_top_rebuild2,graupel_pbc,sign-off,9.7,0.0,-0.2,,0,6289.2
closure_top_rebuild2,graupel_pbc,ECO trial at 200 ps and 15 ps (timing only),-1.1,-1.1,-11.4,,0,
closure_top_rebuild3,pbc_slice,sign-off,88.8,0.0,10.8,,,
closure_top_rebuild3,graupel_pbc,placement repaired,4.3,0.0,28.2,,,
closure_top_rebuild3,graupel_pbc,clock tree repaired,-2.5,-2.5,9.1,,,
closure_top_rebuild3,graupel_pbc,global route repaired,-31.1,-31.1,9.3,,,
closure_top_rebuild3,graupel_pbc,detailed route,,,,,0,
closure_top_rebuild3,graupel_pbc,ECO mission route (flow's view after),4.2,,-26.0,,0,
closure_top_rebuild3,graupel_pbc,touch-up repaired (flow's view),8.2,,5.1,,86,
closure_top_rebuild3,graupel_pbc,sign-off slack and electrical only,19.7,0.0,5.15,,86,
closure_top_rebuild4,graupel_pbc,clock tree repaired,-2.5,-2.5,9.1,,,
closure_top_rebuild4,graupel_pbc,global route repaired,-52.5,-70.6,9.2,,,
closure_top_rebuild4,graupel_pbc,detailed route,,,,,0,
closure_top_rebuild4,graupel_pbc,ECO mission route (flow's view after),17.5,,-2.8,,0,
closure_top_rebuild4,graupel_pbc,touch-up repaired (flow's view),17.5,,6.6,,0,
closure_top_rebuild4,graupel_pbc,sign-off,15.1,0.0,7.6,,0,6239.3
closure_top_rebuild4,graupel_pbc,touch-up port skew trial (sign-off checks only),14.9,0.0,7.6,,0,
closure_top_rebuild4,graupel_pbc,sign-off of the port skew trial (levels failed: no slice run in its folder),14.9,0.0,7.6,,0,6239.7
closure_release,pbc_slice,detailed route,,,,,0,
closure_release,pbc_slice,sign-off,88.8,0.0,10.8,,0,3133.1
closure_release,graupel_pbc,clock tree repaired,-2.5,-2.5,9.1,,,
closure_release,graupel_pbc,global route repaired,-52.5,-70.6,9.2,,,
closure_release,graupel_pbc,detailed route,,,,,0,
closure_release,graupel_pbc,touch-up repaired (flow's view),17.5,,7.6,,0,
closure_release,graupel_pbc,sign-off,14.9,0.0,7.6,,0,6239.7
release_1_1,pbc_slice,sign-off,88.8,0.0,10.8,,0,3133.1
release_1_1,graupel_pbc,detailed route,,,,,0,
release_1_1,graupel_pbc,touch-up repaired (flow's view),5.2,,6.8,,0,
release_1_1,graupel_pbc,sign-off,12.0,0.0,2.2,,0,6247.5
release_1_2_record,pbc_slice,sign-off,89.3,0.0,11.9,,0,3132.9
release_1_2_record,graupel_pbc,detailed route,,,,,0,
release_1_2_record,graupel_pbc,touch-up repaired (flow's view),11.5,,5.9,,0,
release_1_2_record,graupel_pbc,sign-off,12.8,0.0,6.0,,0,6277.9
release_1_2,pbc_slice,sign-off,89.3,0.0,11.9,,0,3132.9
release_1_2,graupel_pbc,sign-off,12.8,0.0,6.0,,0,6277.9
release_1_3_trial,pbc_slice,sign-off,49.1,0.0,10.8,,0,3223.8
release_1_3_trial,graupel_pbc,sign-off,17.9,0.0,6.0,,0,6342.7
release_1_3_trial,graupel_pbc,touch-up split at 55 ps on a copy (clocks slack electrical routing),21.1,0.0,3.7,,0,
release_1_3,pbc_slice,sign-off,49.1,0.0,10.8,,0,3223.8
release_1_3,graupel_pbc,sign-off,4.9,0.0,5.5,,0,6356.2
release_1_4_trial,pbc_slice,sign-off (computed outline 104.11 x 87.48 um; goals failed),67.5,0.0,12.4,,0,3226.0
release_1_4,pbc_slice,sign-off,63.2,0.0,6.6,,0,3225.7
release_1_4,graupel_pbc,sign-off,9.9,0.0,3.1,,0,6401.0
