run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
tile_synth_1,2026-12-23,d1c7c93+rtl,lpm_tile,synth,-93,,,,,2059.2,12967,first full-size synthesis; 4255 flops; estimate missed at ctx_out by the tree depth counted at the ports
tile_place_1,2026-12-23,d1c7c93+rtl,lpm_tile,place,-24.5,-29.0,-3.1,,,2415.2,14578,no dont-use in layout; SLVT and xp cells entered through placement repair
tile_place_2,2026-12-23,d1c7c93+rtl,lpm_tile,place,-60.4,-967.4,-3.5,,,,,SLVT and xp barred; no setup repair; cycle 3 of lane 3 worst
tile_synth_2,2026-12-23,61a65e7,lpm_tile,synth,1,,,,,2055.9,12928,4275 flops; zero clock latency for the port budgets; 0% SLVT
tile_place_3,2026-12-23,61a65e7,lpm_tile,place,35.8,0.0,11.8,,,2508.9,14610,setup repair after detailed placement; port buffers after stitching; 4 chains
top_synth_1,2026-12-23,61a65e7+rtl,lpm_cluster,synth,-39,,,,,9009.8,57396,tiles as black boxes; 14361 flops; rst_n to key_ready and result_valid misses
