run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
tile_synth_1,2026-12-23,d1c7c93+rtl,lpm_tile,synth,-93,,,,,2059.2,12967,first full-size synthesis; 4255 flops; estimate missed at ctx_out by the tree depth counted at the ports
tile_place_1,2026-12-23,d1c7c93+rtl,lpm_tile,place,-24.5,-29.0,-3.1,,,2415.2,14578,no dont-use in layout; SLVT and xp cells entered through placement repair
tile_place_2,2026-12-23,d1c7c93+rtl,lpm_tile,place,-60.4,-967.4,-3.5,,,,,SLVT and xp barred; no setup repair; cycle 3 of lane 3 worst
tile_synth_2,2026-12-23,61a65e7,lpm_tile,synth,1,,,,,2055.9,12928,4275 flops; zero clock latency for the port budgets; 0% SLVT
tile_place_3,2026-12-23,61a65e7,lpm_tile,place,35.8,0.0,11.8,,,2508.9,14610,setup repair after detailed placement; port buffers after stitching; 4 chains
top_synth_1,2026-12-23,61a65e7+rtl,lpm_cluster,synth,-39,,,,,9009.8,57396,tiles as black boxes; 14361 flops; rst_n to key_ready and result_valid misses
top_place_1,2026-12-23,61a65e7+rtl,lpm_cluster,place,-309.1,-14025.8,38.3,,,11466.9,73935,tile views stood in by a quarter-period port budget; hub fence emptied by the scan swap; worst scan_out of u_tile3
top_place_2,2026-12-23,61a65e7+rtl,lpm_cluster,place,-176.2,-1307.5,22.0,,,11520.6,74143,fences made after the scan swap; one hub fence 83 um wide; rst_n to key_ready through port buffers misses
top_place_3,2026-12-23,61a65e7+rtl,lpm_cluster,place,-173.0,-13971.0,-4.3,,,11635.6,75099,hub gates left outside the register fence; busiest band cut 8406 nets (224% of adjusted M4 and M6 tracks); 7% of the die over capacity
top_place_4,2026-12-23,61a65e7+rtl,lpm_cluster,place,-498.7,-369572.6,-1.1,,,11439.9,74215,lane fences with their logic cones kept through repair; no room for buffers next to hub registers
top_place_6,2026-12-23,61a65e7+rtl,lpm_cluster,place,-152.6,-918.4,-1.3,676,,11121.9,69784,fences shape global placement and are removed before repair; busiest band cut 3217 nets (89.8%); worst scan_out of u_tile3
top_place_7,2026-12-23,61a65e7+rtl,lpm_cluster,place,-105.1,-568.9,0.6,,,11625.8,76658,tile views from the routed tile; functional worst -42.7 in the intake
top_place_8,2026-12-23,61a65e7+rtl,lpm_cluster,place,-40.2,-287.9,-2.1,,,11656.8,79920,scan segments as band strips walked from the west; SLVT allowed (3.3%); functional worst -30.1 in the intake
top_place_9,2026-12-23,49b3ac6+rtl,lpm_cluster,place,-48.0,-196.9,20.9,4486,,11720.8,78749,current RTL (57503 cells synthesized); functional worst -26.5 in the intake; worst scan_out of u_tile3; busiest band cut 3287 nets (92.3%); SLVT 2.6%
tile_cts_1,2026-12-23,49b3ac6+pd,lpm_tile,cts,-8.2,-34.2,0.8,,,2644.8,15795,tap on the port net; estimates at SS and FF; views from 4_cts for the top
tile_route_1,2026-12-23,49b3ac6+pd,lpm_tile,route,-1.0,-1.0,1.1,,0,2719.4,16889,pins on the platform tracks and macro pairs 2.16 um apart; sign-off slack +1.3 ps setup and +0.2 ps hold
tile_signoff_1,2026-12-23,49b3ac6+pd,lpm_tile,signoff,1.3,,0.2,,0,2719.4,16889,SIGNOFF FAIL: mutants 83.3%; constant cfg_rdata[15]; IR 1.22%; no record row
tile_route_2,2026-12-23,49b3ac6+pd,lpm_tile,route,-0.5,-0.5,4.1,,0,2712.0,16774,tap root at the clock pin and tap buffers on M5 straps; sign-off slack +3.4 ps setup and +4.0 ps hold; IR 0.59%
tile_signoff_2,2026-12-23,49b3ac6+pd,lpm_tile,signoff,3.4,,4.0,,0,2712.0,16774,SIGNOFF OPEN: 26 checks passed; mutants 83.3% (listed in pending); figures recorded in runs/signoff.csv
top_place_10,2026-12-23,49b3ac6+rtl,lpm_cluster,place,-38.0,-87.3,-0.1,13521,,11727.3,79110,hub fences at 30% instead of 35% (255 um wide); functional worst -0.5; three times the routing reserve used in the hub; 35% kept
top_place_11,2026-12-23,49b3ac6+rtl,lpm_cluster,place,-53.2,-303.1,8.1,5708,,11709.3,79318,same inputs as top_place_9 through the make targets; functional worst -43.5 on a crossbar select tree; busiest band cut 3321 nets (94.1%); SLVT 3.5%
top_place_12,2026-12-23,49b3ac6+rtl,lpm_cluster,place,0.0,0.0,2.6,,,11738.9,79238,experiment on the top_place_11 floorplan with scan_in and scan_out false in the functional mode (not in the constraints); worst functional slack +28.1
tile_signoff_3,2026-12-23,2a405fa,lpm_tile,signoff,3.4,,4.0,,0,2712.0,16774,SIGNOFF FAIL: only the pending row for mutants, which no longer covered a miss (27 of 30 caught)
tile_signoff_4,2026-12-23,2a405fa,lpm_tile,signoff,3.4,,4.0,,0,2712.0,16774,SIGNOFF PASS: 27 checks passed; IR 0.59%; power 41.6 mW; mutants 27 of 30 and 18 of 20
