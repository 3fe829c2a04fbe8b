run,level,stage,mode,setup_wns_ps_ss,setup_tns_ps_ss,hold_wns_ps_ff,overflow,drc_count,area_um2,cells,record
port-synth-1,rau_port,synthesis,,,,,,,1870,10741,rau_port_place.rst
port-place-1,rau_port,detailed placement,high,162.0,0.0,-12.6,,,1828,10861,rau_port_place.rst
port-place-1,rau_port,detailed placement,shift,-6043.6,-9416105.1,-12.9,,,1878,10945,rau_port_place.rst
port-place-2,rau_port,detailed placement,high,178.6,0.0,-12.4,0.192,,1920,11076,rau_port_place.rst
port-place-2,rau_port,detailed placement,low,323.8,0.0,-12.4,0.192,,1920,11076,rau_port_place.rst
port-place-2,rau_port,detailed placement,shift,3396.6,0.0,-12.4,0.192,,1920,11076,rau_port_place.rst
port-place-3,rau_port,detailed placement,high,193.0,0.0,-12.4,,,1919,11075,rau_port_place.rst
port-place-3,rau_port,detailed placement,shift,3292.8,0.0,-12.4,,,1919,11075,rau_port_place.rst
top-synth-1,rau_top,synthesis,,,,,,,42495,69615,rau_top_place.rst
top-place-1,rau_top,detailed placement,high,-679.7,-1007276.5,-0.5,0.193,,14838,79509,rau_top_place.rst
top-place-1v,rau_top,detailed placement,high,-240.2,-231003.4,-0.5,0.193,,14838,79509,rau_top_place.rst
top-place-1v,rau_top,detailed placement,low,140.2,0.0,-0.5,0.193,,14838,79509,rau_top_place.rst
top-place-2,rau_top,detailed placement,high,-259.8,-57146.9,-0.5,0.193,,14549,78725,rau_top_place.rst
top-place-3,rau_top,detailed placement,high,-62.3,-3453.2,-0.3,0.239,,14551,77884,rau_top_place.rst
top-place-3,rau_top,detailed placement,low,318.1,0.0,-0.3,0.239,,14551,77884,rau_top_place.rst
top-place-3s,rau_top,detailed placement,high,-46.3,-3072.2,-8.4,0.213,,14511,77117,rau_top_place.rst
top-place-3s,rau_top,detailed placement,low,334.1,0.0,-8.4,0.213,,14511,77117,rau_top_place.rst
port-cts-1,rau_port,clock tree,high,,,-22.5,,,,,rau_port_route.rst
port-cts-2,rau_port,clock tree,high,49.0,0.0,14.7,,,2304,13616,rau_port_route.rst
port-grt-2,rau_port,global route,high,44.9,0.0,14.4,0,,2314,13748,rau_port_route.rst
port-grt-2,rau_port,global route,low,190.1,0.0,14.4,0,,2314,13748,rau_port_route.rst
port-grt-2,rau_port,global route,shift,3011.0,0.0,-52.3,0,,2314,13748,rau_port_route.rst
top-cts-trial,rau_top,clock tree,high,,,,,,,,rau_top_route.rst
top-place-4,rau_top,detailed placement,high,-258.1,-13544.1,-46.3,0.210,,14635,78142,rau_top_place.rst
top-place-4,rau_top,detailed placement,low,122.4,0.0,-46.3,0.210,,14635,78142,rau_top_place.rst
top-place-4,rau_top,detailed placement,shift,553.4,0.0,-46.3,0.210,,14635,78142,rau_top_place.rst
top-place-5,rau_top,detailed placement,high,-113.7,-3354.0,-46.3,0.206,,14496,76769,rau_top_place.rst
top-place-5,rau_top,detailed placement,low,266.8,0.0,-46.3,0.206,,14496,76769,rau_top_place.rst
top-place-6,rau_top,detailed placement,high,-115.5,-6802.0,-46.3,0.207,,14466,76455,rau_top_place.rst
top-place-6,rau_top,detailed placement,low,264.9,0.0,-46.3,0.207,,14466,76455,rau_top_place.rst
top-place-7,rau_top,detailed placement,high,-204.4,-13177.5,-48.1,,,14620,77631,rau_top_place.rst
top-place-7,rau_top,detailed placement,low,176.1,0.0,-48.1,,,14620,77631,rau_top_place.rst
top-place-7,rau_top,detailed placement,shift,-79.4,-124.9,-48.1,,,14620,77631,rau_top_place.rst
top-place-8,rau_top,detailed placement,high,-0.1,-0.1,-48.1,,,14443,77653,rau_top_place.rst
top-place-8,rau_top,detailed placement,low,380.4,0.0,-48.1,,,14443,77653,rau_top_place.rst
top-place-8,rau_top,detailed placement,shift,586.3,0.0,-48.1,,,14443,77653,rau_top_place.rst
top-place-9,rau_top,detailed placement,high,-0.1,-0.1,-20.8,,,14440,77679,rau_top_place.rst
top-place-9,rau_top,detailed placement,low,380.3,0.0,-20.8,,,14440,77679,rau_top_place.rst
top-place-9,rau_top,detailed placement,shift,578.1,0.0,-20.8,,,14440,77679,rau_top_place.rst
top-cts-2,rau_top,clock tree,high,-60.5,-362.4,,,,,,rau_top_route.rst
port-final-5,rau_port,final,high,122.3,0.0,13.0,0,0,2113,12225,rau_port_final.rst
port-final-5,rau_port,final,low,267.5,0.0,13.0,0,0,2113,12225,rau_port_final.rst
port-final-5,rau_port,final,shift,2994.1,0.0,13.0,0,0,2113,12225,rau_port_final.rst
top-place-10,rau_top,detailed placement,high,-23.6,-541.5,,81738,,,,rau_top_route.rst
top-place-11,rau_top,detailed placement,high,4.6,0.0,,71822,,,,rau_top_route.rst
top-cts-4,rau_top,clock tree,high,-3.4,-3.4,-16.9,,,,,rau_top_route.rst
top-place-13,rau_top,detailed placement,high,4.4,0.0,,102943,,,,rau_top_route.rst
top-place-14,rau_top,detailed placement,high,-0.5,-0.5,-22.3,9745,,14845,80540,rau_top_route.rst
top-place-14,rau_top,detailed placement,low,205.2,0.0,-22.3,,,14845,80540,rau_top_route.rst
top-place-14,rau_top,detailed placement,shift,559.1,0.0,-22.3,,,14845,80540,rau_top_route.rst
top-cts-6,rau_top,clock tree,high,0.2,0.0,-19.3,,,,,rau_top_route.rst
top-grt-3,rau_top,global route,high,,,,0,,,,rau_top_route.rst
top-grt-4,rau_top,global route,high,-496.3,-132503.0,-233.0,0,,16384,91719,rau_top_route.rst
top-route-2,rau_top,detailed route,,,,,,373,,,rau_top_route.rst
top-cts-7,rau_top,clock tree,high,-19.3,,-136.2,,,,,rau_top_route.rst
top-grt-5,rau_top,global route,high,-656.4,-276761.1,-229.2,0,,16952,94425,rau_top_route.rst
top-route-3,rau_top,detailed route,,,,,,1058,,,rau_top_final.rst
top-final-1,rau_top,final (routed and extracted),high,-570.6,-282396.9,-259.9,,152,16384,91753,rau_top_final.rst
port-final-6,rau_port,final,high,112.9,0.0,12.4,0,0,2110,,rau_top_pass2.rst
port-final-7,rau_port,final,high,,,,0,,,,rau_top_pass2.rst
port-final-8,rau_port,final,high,114.2,0.0,10.6,0,0,2112,12205,rau_top_pass2.rst
top-place-15,rau_top,detailed placement,high,1.0,0.0,-20.9,,,14913,81004,rau_top_pass2.rst
top-cts-8,rau_top,clock tree,high,,,-8.2,,,,,rau_top_pass2.rst
top-grt-6,rau_top,global route,high,,,,4082,,,,rau_top_pass2.rst
top-grt-7,rau_top,global route and clock balance (scratch session; no slew or hold repair),high,-739.2,-135659.6,-137.9,0,,,,rau_top_pass2.rst
top-grt-8,rau_top,global route with clock nets on M6-M7 (balance and slew repair in a scratch session; no hold repair),high,-550.0,,-136.6,0,,,,rau_top_pass2.rst
top-grt-9,rau_top,global route with clock nets on M6-M7 and resistance-aware layers (balance in a scratch session; no repair),high,-82.0,,-34.2,0,,,,rau_top_pass2.rst
top-bal-9,rau_top,global route balance stage on top-grt-9 (balance; slew; memory hold pads; hold repair),high,-72.3,-2082.2,-0.3,0,,17265,97624,rau_top_pass2.rst
top-route-4,rau_top,detailed route of top-bal-9 (stopped in iteration 1; no database),high,,,,,,,,rau_top_pass2.rst
top-place-16,rau_top,detailed placement (new grid),high,0.3,0.0,,,,,80800,rau_top_pass3.rst
top-cts-9,rau_top,clock tree,high,0.3,0.0,-0.3,,,,94205,rau_top_pass3.rst
port-final-9,rau_port,final (rebuilt from synthesis on a new machine; whole signoff run: SIGNOFF PASS),high,117.7,0.0,1.7,0,0,2112,12207,rau_top_pass4.rst
top-place-17,rau_top,detailed placement (rebuilt from synthesis),high,1.5,0.0,,,,,80674,rau_top_pass4.rst
top-cts-10,rau_top,clock tree (wide-gate branches; memory pins balanced; BUFx12f trunk; SLVT mux; M6 estimate),high,0.2,0.0,15.0,,,,91512,rau_top_pass4.rst
top-grt-11,rau_top,global route of top-cts-10,high,,,,0,,,,rau_top_pass4.rst
top-bal-11,rau_top,global route balance stage on top-grt-11,high,-77.1,-7350.7,12.7,0,,16944,94597,rau_top_pass4.rst
top-shift-11,rau_top,shift step on top-bal-11 (shift hold at SS +20.9 ps),shift,,,15.0,0,,,,rau_top_pass4.rst
top-route-5,rau_top,detailed route of top-shift-11 (stopped after iteration 5; no database),high,,,,,12904,,,rau_top_pass4.rst
top-route-6,rau_top,detailed route of top-shift-11 to its cap (11 iterations),high,,,,,7184,,,rau_top_pass5.rst
top-eco-1,rau_top,route ECO by threshold-voltage swaps (388) on top-route-6,high,-7.3,-14.4,-51.6,,7184,,,rau_top_pass5.rst
top-final-2,rau_top,finish of top-eco-1 (the flow's final report),high,-0.1,-0.1,-51.5,,7184,16946,94616,rau_top_pass5.rst
top-place-18,rau_top,detailed placement (RTL 2c98592; density caps over the south strip's centre),high,0.1,0.0,,,,14922,81105,rau_top_pass6.rst
top-cts-11,rau_top,clock tree (partitions on the trunk; columns balanced by latest sink; not routed),high,-135.7,-230.5,13.8,,,16458,89983,rau_top_pass6.rst
top-cts-12,rau_top,clock tree (subtree balance in the tree step; wide gates at box centre),high,-21.6,-60.8,15.0,,,16277,88278,rau_top_pass6.rst
top-grt-12,rau_top,global route of top-cts-12 (second try; 18 extra iterations),high,,,,0,,,,rau_top_pass6.rst
top-bal-12,rau_top,global route balance stage on top-grt-12 (memory inputs padded to 60 ps),high,-47.8,-2376.8,7.9,0,,16842,92982,rau_top_pass6.rst
top-place-19,rau_top,detailed placement with the 0.9 um grid halo (second build folder),high,0.1,0.0,,,,14923,81094,rau_top_pass6.rst
top-cts-13,rau_top,clock tree of top-place-19,high,-22.7,-89.5,15.0,,,16311,88542,rau_top_pass6.rst
top-grt-13,rau_top,global route of top-cts-13 capped at 15 extra iterations (stage failed with GRT-0116),high,,,,5995,,,,rau_top_pass6.rst
top-shift-12,rau_top,shift step on top-bal-12 (shift hold at SS +22.5 ps),shift,,,15.0,0,,,,rau_top_pass6.rst
top-route-7,rau_top,detailed route of top-shift-12 (stopped in iteration 1; 114311 after iteration 0; no database),high,,,,,114311,,,rau_top_pass6.rst
port-cts-3,rau_port,clock tree trial: small gates drive their registers; root at the mean; 26 BUFx16f branches (core 127.9-168.4 ps at SS on the placement estimate),high,,,,,,,,rau_port_tree.rst
port-cts-4,rau_port,clock tree trial: BUFx24 root at the box centre; 26 BUFx16f branches (core 115.0-166.8 ps),high,,,,,,,,rau_port_tree.rst
port-cts-5,rau_port,clock tree trial: as port-cts-4 with 14 branches (core 109.3-144.7 ps),high,,,,,,,,rau_port_tree.rst
port-cts-6,rau_port,clock tree trial: 8 BUFx24 branches; small gates as ICGx5 (core 107.7-146.9 ps),high,,,,,,,,rau_port_tree.rst
port-cts-7,rau_port,clock tree trial: 17 BUFx24 branches; small gates as ICGx8DC (core 110.1-143.5 ps),high,,,,,,,,rau_port_tree.rst
port-cts-8,rau_port,clock tree trial: as port-cts-7 with the root at the mean (core 124.8-157.7 ps),high,,,,,,,,rau_port_tree.rst
port-cts-9,rau_port,clock tree trial: root and two spine buffers (core 122.3-153.6 ps),high,,,,,,,,rau_port_tree.rst
port-cts-10,rau_port,clock tree trial: two roots on the pin (core 119.9-155.7 ps),high,,,,,,,,rau_port_tree.rst
port-cts-11,rau_port,clock tree trial: leaves sized to the latest group (core 108.9-151.1 ps),high,,,,,,,,rau_port_tree.rst
port-cts-12,rau_port,clock tree trial: as port-cts-7 with the root searched and three leaf rounds (core 124.8-145.3 ps),high,,,,,,,,rau_port_tree.rst
port-cts-13,rau_port,clock tree trial: as port-cts-12 with 24 branches (core 129.3-157.8 ps),high,,,,,,,,rau_port_tree.rst
port-cts-14,rau_port,clock tree trial: leaves sized by their extreme sinks (core 124.8-150.6 ps),high,,,,,,,,rau_port_tree.rst
port-cts-15,rau_port,clock tree at ecaf886 (core 124.8-150.5 ps); run stopped in global route,high,,,,,,,,rau_port_tree.rst
port-cts-16,rau_port,clock tree at 4c6c979 (core 124.8-145.3 ps at SS on the placement estimate),high,,,,,,,,rau_port_tree.rst
port-cts-17,rau_port,clock tree at bae844f (core 115.0-141.8 ps at SS on the placement estimate),high,,,,,,,,rau_port_tree.rst
port-cts-18,rau_port,clock tree at 708cb90 (core 129.6-150.4 ps at SS on the placement estimate),high,,,,,,,,rau_port_tree.rst
port-final-10,rau_port,final at 4c6c979 (core tree 120.3-144.4 ps at SS; sign-off ir failed at 1.36%),high,130.2,0.0,8.8,0,0,,,rau_port_tree.rst
port-final-11,rau_port,final at bae844f (core tree 108.5-152.1 ps at SS; sign-off clock slew 61.6 ps at TT in shift),high,129.2,0.0,10.3,0,0,,,rau_port_tree.rst
port-final-12,rau_port,final at 708cb90 (core tree 124.5-156.6 ps at SS; sign-off ir and timing pass; other checks not run),high,132.3,0.0,9.2,0,0,,,rau_port_tree.rst
top-route-8,rau_top,detailed route of top-shift-12 to the stage's cap of 10 iterations (3 h 55 min; 46.1 GB),high,,,,,4786,,,rau_top_pass6.rst
top-eco-2,rau_top,route ECO by threshold-voltage swaps (425) on top-route-8,high,-10.2,-22.0,-24.1,,4786,,,rau_top_pass6.rst
top-final-3,rau_top,finish of top-eco-2 (the flow's final report),high,3.2,0.0,-24.0,,4786,16844,93005,rau_top_pass6.rst
top-place-20,rau_top,detailed placement with the bank pair channels capped at 30% and the 0.9 um grid halo (second build folder),high,0.5,0.0,,,,,,rau_top_pass7.rst
top-cts-14,rau_top,clock tree of top-place-20 (a first run was killed for memory),high,-30.6,-87.2,15.0,,,,,rau_top_pass7.rst
top-grt-14,rau_top,global route of top-cts-14 (killed for memory in its twelfth extra iteration),high,,,,,,,,rau_top_pass7.rst
top-grt-15,rau_top,global route of top-cts-14 again (killed for memory in its twelfth extra iteration),high,,,,,,,,rau_top_pass7.rst
top-grt-16,rau_top,global route of top-cts-14 (third try; 12 extra iterations; 48 min),high,,,,0,,,,rau_top_pass7.rst
top-bal-13,rau_top,global route balance stage on top-grt-16 (695 hold buffers),high,-60.3,-1884.4,11.5,0,,16951,94145,rau_top_pass7.rst
top-shift-13,rau_top,shift step on top-bal-13 (shift hold at SS +31.7 ps),shift,,,15.0,0,,,,rau_top_pass7.rst
top-eco-3,rau_top,route ECO of top-route-8 again with its swaps on a fresh copy (425 swaps; every net keeps its wire),high,-10.2,-22.0,-24.1,,4786,,,rau_top_pass6.rst
top-final-4,rau_top,finish of top-eco-3 (the flow's final report),high,-10.1,-22.0,-24.1,,4786,16844,93005,rau_top_pass6.rst
top-route-9,rau_top,first detailed route stage of top-shift-13 (iterations 0 to 4; 2 h 25 min; 44.8 GB; timing on its extraction),high,-97.0,-10403.7,-12.2,,6388,,,rau_top_pass7.rst
top-hold-1,rau_top,hold ECO edit on top-route-9's extraction (431 delay cells at 414 endpoints; 10 ps margin; not yet routed),high,,,,,,,,rau_top_pass7.rst
top-route-10,rau_top,detailed route continuation on top-hold-1 (iterations 0 to 6; third round after two pin access stops; 1 h 24 min; 42.0 GB; timing on the filled database's extraction),high,-97.6,-10393.1,6.7,,4013,,,rau_top_pass7.rst
top-eco-4,rau_top,route ECO of top-route-10 (421 threshold-voltage swaps on a fresh copy; every net keeps its wire),high,-18.9,-20.5,6.7,,4013,,,rau_top_pass7.rst
top-final-5,rau_top,finish of top-eco-4 (the flow's final report),high,-1.6,-1.6,6.7,,4013,16979,94593,rau_top_pass7.rst
scan-trial-2,rau_top,placement stages 3_1 to 3_3 on top-place-20's floorplan with scan input port buffers and repeaters (20 buffers and 93 repeaters),,,,,,,,,rau_top_pass7.rst
slew-trial-2,rau_top,hold edit with the slew repair on top-route-9's extraction (415 buffers on 426 nets; 94 left; 433 delay cells),high,-97.0,-10403.7,-12.2,,,,,rau_top_pass7.rst
slew-trial-3,rau_top,slew-trial-2 again with the committed script (same figures; 1655 nets changed),high,-97.0,-10403.7,-12.2,,,,,rau_top_pass7.rst
top-place-21,rau_top,placement of the next pass with scan input repeaters (detailed placement repair),high,0.4,0.0,,,,,,rau_top_pass7.rst
top-cts-15,rau_top,tree step of top-place-21 (1193 hold buffers; shift hold step after it),high,-58.2,-118.2,15.0,,,,,rau_top_pass7.rst
port-final-13,rau_port,final at 961f302 (RTL repairs; whole signoff run: SIGNOFF PASS),high,113.3,0.0,9.9,0,0,2112,12168,rau_pass9.rst
top-place-22a,rau_top,placement trial of the hairpin repairs without the power-up detector,high,1.5,0.0,,,,,,rau_pass9.rst
top-place-22,rau_top,placement trial with an early power-up detector RTL (not landed),high,0.8,0.0,,,,,,rau_pass9.rst
top-cts-16,rau_top,tree step of top-place-22 with the detector's registers behind a root buffer (2122 hold buffers),high,0.6,0.0,15.0,,,,,rau_pass9.rst
top-place-23,rau_top,placement of the power-up decision RTL (7de78c2) with the flow at 109da64,high,0.4,0.0,,,,,81620,rau_pass10.rst
top-cts-17,rau_top,tree step of top-place-23 (4759 hold buffers; one clock gate enable at -83.5),high,-83.5,-83.0,15.0,,,,89669,rau_pass10.rst
top-grt-17,rau_top,global route of top-cts-17 (24 extra iterations),high,,,,0,,,,rau_pass10.rst
top-bal-14,rau_top,balance on the global routes of top-grt-17,high,-75.1,-688.0,12.3,0,,16922,93817,rau_pass10.rst
port-final-14,rau_port,final at 3bf59e0 on a new machine (port-final-13's RTL and flow; the same final report; whole signoff run --record: SIGNOFF PASS),high,113.8,0.0,9.9,,,2112,12168,rau_pass11.rst
top-place-24,rau_top,placement at 3bf59e0 on a new machine (as top-place-23),high,0.4,0.0,,,,,81620,rau_pass11.rst
top-cts-18,rau_top,tree step of top-place-24 with gate enables on repeated wires (4757 hold buffers),high,0.4,0.0,15.0,,,,89726,rau_pass11.rst
top-grt-18,rau_top,global route of top-cts-18 (14 extra iterations; 44 min),high,,,,0,,,,rau_pass11.rst
top-bal-15,rau_top,balance on the global routes of top-grt-18,high,-65.7,-900.4,5.6,0,,16897,93586,rau_pass11.rst
top-shift-15,rau_top,shift step on top-bal-15 (shift hold at SS +23.8 ps),shift,,,15.0,0,,,,rau_pass11.rst
top-route-11,rau_top,first detailed route stage of top-shift-15 (iterations 0 to 4; 2 h 49 min; 45.8 GB; timing on its extraction),high,-102.3,-4781.9,-27.2,,9057,,,rau_pass11.rst
top-hold-2,rau_top,hold edit on top-route-11's extraction (1855 delay cells at 1713 endpoints; 430 slew buffers; 3309 nets changed; not yet routed),high,,,,,,,,rau_pass11.rst
top-route-12,rau_top,route continuation of top-hold-2 (iterations 0 to 3 after a round stopped in pin access at the start of iteration 4; 1 h 18 min; 42.6 GB; timing on the filled database's extraction),high,-487.1,-189202.1,-8.4,,5535,,,rau_pass11.rst
top-eco-5,rau_top,route ECO of top-route-12 (659 threshold-voltage swaps; every net keeps its wire),high,-331.3,-79582.7,-8.4,,5535,,,rau_pass11.rst
top-final-6,rau_top,finish of top-eco-5 (the flow's final report),high,-331.3,-79582.7,-8.4,,5535,17098,95878,rau_pass11.rst
top-hold-3,rau_top,hold edit on top-route-11's extraction without the slew repair (1855 delay cells at 1713 endpoints; 2414 nets changed; not yet routed),high,,,,,,,,rau_pass11.rst
top-route-13,rau_top,route continuation of top-hold-3 (two rounds stopped in pin access; the third ran iterations 0 to 3 in 1 h 6 min; 42.4 GB; timing on the filled database's extraction),high,-101.5,-5120.9,1.5,,8068,,,rau_pass11.rst
top-eco-6,rau_top,route ECO of top-route-13 (285 threshold-voltage swaps; every net keeps its wire),high,-35.7,-35.7,1.5,,8068,,,rau_pass11.rst
top-final-7,rau_top,finish of top-eco-6 (the flow's final report),high,-35.7,-35.7,1.5,,8068,17066,95448,rau_pass11.rst
port-final-15,rau_port,rebuild of port-final-13 at 34a6ecf (the scan stitch changed; the same final report; GDS not rewritten),high,113.8,0.0,9.9,,,2112,12168,rau_pass12.rst
top-place-25,rau_top,placement at 45b21ad with the power-up detector's test mux and chain 19 joined (scan shift check fails: chain crosses trees without a lockup latch),high,1.9,0.0,,,,,82126,rau_pass12.rst
top-cts-19,rau_top,tree step of top-place-25 with the detector's own tree (77 registers on 8 taps; root registers on cclk_a 621.6 ps of clock slew; stopped after the step),high,0.4,0.0,,,,,,rau_pass12.rst
top-place-26,rau_top,placement at 34a6ecf (chain 19 with one lockup latch; root registers beside the clock pins),high,1.1,0.0,,,,,82182,rau_pass12.rst
top-cts-20,rau_top,tree step of top-place-26 (detector tree 77 registers on 8 taps; root register clock slew 55.1 ps at SS; 2651 hold buffers),high,0.4,0.0,,,,,89675,rau_pass12.rst
top-grt-19,rau_top,global route of top-cts-20 (14 extra iterations; 1 h 24 min),high,,,,0,,,,rau_pass12.rst
