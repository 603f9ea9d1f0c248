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
tile_signoff_3,2026-12-23,2a405fa,lpm_tile,signoff,3.4,,4.0,,0,2712.0,16774,"SIGNOFF FAIL: only the pending row for mutants, which no longer covered a miss (27 of 30 caught)"
tile_signoff_4,2026-12-23,2a405fa,lpm_tile,signoff,3.4,,4.0,,0,2712.0,16774,SIGNOFF PASS: 27 checks passed; IR 0.59%; power 41.6 mW; mutants 27 of 30 and 18 of 20
top_route_1,2026-12-23,c20ee34+pd,lpm_cluster,route,-168.4,-1263.4,2.6,0,10285,12861.0,89395,earlier netlist; detailed route stopped after five rounds with 10132 M7 shorts over u_tile4 and u_tile5 and 242 port pins off the M4 tracks
top_synth_2,2026-12-24,2a405fa,lpm_cluster,synth,5.7,0.0,,,,9325.6,59431,shortened intake and placement paths; 15446 flops
top_place_13,2026-12-24,2a405fa+pd,lpm_cluster,place,0.0,0.0,20.4,,,12110.5,80550,scan chains in halves around the tile chains; reset paths to key_ready and result_valid left untouched; worst +28.2 with ideal clocks
top_cts_1,2026-12-24,2a405fa+pd,lpm_cluster,cts,-32.8,-93.5,-49.4,,,12497.5,83398,one tree with the tiles balanced by their views; insertion 499.5 ps at SS and 336.0 ps at FF; only the three reset paths miss
top_grt_1,2026-12-24,2a405fa+pd,lpm_cluster,grt,-39.3,-177.9,-44.7,0,,13493.7,90714,no gcell edge out of tracks; scan_en tree repaired against the shift mode; six hub and tile paths within 39 ps
top_route_2,2026-12-24,2a405fa+pd,lpm_cluster,route,-23.8,-64.1,-40.8,0,0,13494.3,90726,flow extraction at SS; only the three reset paths miss; shift setup +872.2; two router calls; 4046018 fill cells
top_tree_1,2026-12-24,17a1f72+tree,lpm_cluster,final,0.1,0.0,-21.5,,0,13390.0,91116,copy build/pd_top3; hand-built trunk and hub trees; latency SS 391.4 routed (main 469.9); per corner SS setup -30.2 on key_valid to u_key_edge; SS hold -36.2 and FF hold -55.1 on rst_n to outputs
top_tree_2,2026-12-24,17a1f72+tree,lpm_cluster,final,-18.2,-53.0,-89.9,,0,13007.1,89204,copy; one more buffer level under each hub root; latency SS 398.2 routed; per corner SS setup -15.1 SS hold -34.9 FF hold -57.5; worse than top_tree_1 in the flow report
top_tree_3,2026-12-24,17a1f72+tree,lpm_cluster,final,-15.9,-45.5,-58.7,,0,13143.5,87977,copy; trunk to x 400 and four hub roots; latency SS 387.3 spread 137.8; only rst_n to key_ready and result_valid fail per corner (SS setup -15.7 SS hold -36.1 FF hold -53.1); scan_en at a tile pin 3.64 ns (main 3.67); not ported
top_signoff_1,2026-12-24,2a405fa+pd,lpm_cluster,signoff,3.0,,8.2,0,0,13494.3,90726,run not ended at record time; slack 36 of 36 and drc and lvs passed; equiv and rtl fail on 32 stitched tile scan inputs; mutants 25 of 30; electrical port_buffers on the four reset-path ports
top_mutants_2,2026-12-24,dcf0c83,lpm_cluster,mutants,,,,,,,,mutants-only run after the config case grew: 27 of 30 caught (bar 26); survivors change only the placement cycle or an ended walk's pointer
top_signoff_2,2026-12-24,9ecf641,lpm_cluster,signoff,,,,,,,,partial run of routing and timing groups stopped at 02:55 before reporting; equiv refused the tile scan pins under [[inserted]]
top_place_14,2026-12-24,5a8fabf,lpm_cluster,place,0.0,0.0,19.9,,,12107.0,80900,tile chains joined in the RTL with an entry register; port buffers on rst_n key_ready result_valid; worst +11.9 on rst_n to result_valid[1] with ideal clocks; scan ports +54.7
top_cts_2,2026-12-24,5a8fabf,lpm_cluster,cts,-50.2,-146.7,-28.9,,,12297.3,82651,insertion mean 507.8 ps at SS spread 11.7; only the three buffered reset paths miss
top_grt_2,2026-12-24,5a8fabf,lpm_cluster,grt,-266.1,-1081.8,-39.0,0,,13408.9,91369,after the closing incremental route one cfg_data[15] branch ran 365 ps of wire through 1961 gcell edges over the adjusted capacity near x 484 um y 96 to 117 um (none out of tracks); repair before it had left -59.7 on the reset paths
top_route_3,2026-12-24,5a8fabf,lpm_cluster,route,-45.2,-132.2,-27.0,0,0,13409.5,91381,detailed route clean; flow's own timing misses only rst_n to key_ready and result_valid; next path +12.9; cfg_data branch met once routed
tile_signoff_5,2026-12-24,5a8fabf,lpm_tile,signoff,3.4,,4.0,,0,2712.0,16774,SIGNOFF PASS: 28 checks passed incl. record; rerun because the cluster RTL (read by the tile's bench) changed; tile DEF and netlist identical to tile_signoff_4
top_signoff_3,2026-12-24,5a8fabf,lpm_cluster,signoff,20.6,,6.6,0,0,13409.0,91381,SIGNOFF FAIL: 24 passed; power ir parasitics (port buffers named with a bus index) clocks (edge registers 42.4 ps early against 35.5) electrical (30 scan enables at 420 ps against 320) record (no row yet)
top_route_3b,2026-12-24,4f5c087,lpm_cluster,route,-45.2,-132.2,-27.0,0,0,13409.5,91381,port buffers renamed; shift-mode repair after routing found nothing because the shift SDC kept scan_en's case analysis
top_grt_3,2026-12-24,cca9788,lpm_cluster,grt,-109.2,-1266.8,-39.1,0,,13246.1,90503,one BUFx4 ahead of each of the nine leaf buffers of the edge registers
top_route_4,2026-12-24,cca9788,lpm_cluster,route,-50.9,-149.4,-32.8,0,0,13247.6,90528,shift-mode repair buffered the 30 scan enables; edge registers -18.3 ps against the mean at SS and -11.1 at FF in the flow's extraction; next path +3.5
top_signoff_4,2026-12-24,4ab21f4,lpm_cluster,signoff,-5.2,,9.8,0,0,13248.0,90528,SIGNOFF FAIL: 27 passed; slack (-5.2 ps at SS on u_tile6/ctx_out[395] into hub lane 3) and ir (4.70% VDD and 4.69% VSS in u_tile2 against 2%); power 399.7 mW; clocks electrical parasitics power record now pass
top_grt_5,2026-12-24,8925d4f+grid,lpm_cluster,grt,-83.7,-894.3,-40.7,0,,13617.0,94502,M8 and M9 every 5.4 um a net; setup margins 10 ps after the tree and on global routes
top_route_5,2026-12-24,8925d4f+grid,lpm_cluster,route,-87.2,-278.0,-33.3,0,0,13619.8,94549,routed repair with 10 ps in hand closed func to -2.8 ps; the shift-mode slew repair after it put BUFx2 slew buffers on crossbar paths (-87.2 ps into u_tile3)
top_grt_6,2026-12-24,a3d520d,lpm_cluster,grt,-100.5,-1110.6,-41.9,0,,13464.3,91609,scan entry registers in the west-edge strip
top_route_6,2026-12-24,a3d520d,lpm_cluster,route,-52.3,-154.5,-35.0,0,0,13465.4,91633,shift repair first and functional repair last; reset paths only below zero; next path +12.9
tile_signoff_6,2026-12-24,97fb15a,lpm_tile,signoff,3.4,,4.0,,0,2712.0,16774,SIGNOFF PASS: 28 checks passed incl. record; tile rebuilt on a new build machine (DEF identical to tile_signoff_5)
top_grt_7,2026-12-24,fb0d48d+grid,lpm_cluster,grt,-74.0,-532.7,-36.7,0,,13741.2,91648,band straps M5 every 5.4 um and M6 every 10.8 um; M7-M8 and M8-M9 vias at most 6 by 6 cuts
top_route_7,2026-12-24,fb0d48d+grid,lpm_cluster,route,-49.7,-146.7,-32.5,0,0,13742.0,91669,as top_grt_7; reset paths only below zero; not signed off (the M7 pairs followed)
top_grt_8,2026-12-24,fb0d48d+grid,lpm_cluster,grt,-225.5,-1028.9,-39.9,0,,,,M7 in VDD-VSS pairs of 1.0 um at each tile's centre: repair's overflow doubled (79295) and hub-to-tile wires detoured; stopped at global route
top_grt_9,2026-12-24,4a343d1,lpm_cluster,grt,-84.9,-1605.4,-45.9,0,,13669.7,95955,M7 pairs of 0.544 um at each tile's centre with the band straps of top_grt_7; M8-M9 vias 6 by 6 cuts
top_route_9,2026-12-24,4a343d1,lpm_cluster,route,-50.5,-149.1,-32.7,0,0,13671.9,95987,reset paths only below zero; next path +10.2; own IR probe 4.64 mV VDD and 4.81 mV VSS (17.0 mV on top_route_6)
top_signoff_6,2026-12-24,4a343d1,lpm_cluster,signoff,,,,,,,95987,"no verdict yet: IR 1.41% VDD and 1.58% VSS (pass; the stale pending rows failed it); slack 36 of 36 pass; electrical fails on 2 slews (367.9 and 349.9 ps against 320); routing, clock and SDC checks unreported when recorded"
tile_signoff_7,2026-12-25,64a90a3,lpm_tile,signoff,3.4,,4.0,,0,2712.0,16774,"FAIL on bench, coverage, mutants and gatesim: the cluster RTL that the tile's bench reads changed during the run (commit 72a28b8), so no verdict on the tile; 24 other checks pass under the new die-area goal"
top_route_10,2026-12-25,0922c60,lpm_cluster,route,,,,,,,,"registered key_ready and result_valid; stopped in detailed routing once the floorplan check found the M7 pairs up to 1.294 um from a tile's centre"
top_route_11,2026-12-25,5cabe1a,lpm_cluster,route,10.8,0.0,-58.2,0,0,13798.4,95853,"M7 pairs moved 0.44 um west; ECO stage (2f5d53e) took 17 pins under 290 ps; four west-edge register inputs kept -58.2 ps hold at SS (-37.3 at FF) behind the direct-path step's untouched nets"
tile_signoff_8,2026-12-25,e77876d,lpm_tile,signoff,3.4,,4.0,,0,2712.0,16774,"FAIL on gatesim only: every run stopped at cycle 0 on the power-up value of the registered result_valid, which the testbench judged before reset (fixed in 16bfa76); 27 checks pass"
top_grt_12,2026-12-25,002b064,lpm_cluster,grt,-201.0,-5476.3,8.2,11669,,13507.7,93800,"direct-path step dropped; worst paths hub_out of lane 2 into u_tile3; adjusted-capacity overflow on 10728 gcell edges, all with free tracks"
top_route_12,2026-12-25,002b064,lpm_cluster,route,14.3,0.0,8.7,0,0,13510.4,93816,"no negative path per mode and corner (+14.3 ps setup SS, +8.7 ps hold FF, +20.5 ps hold SS); ECO stage sized 3 drivers for 10 pins within 10% of the slew limit; own IR probe 5.10 mV VDD, 5.40 mV VSS"
top_signoff_7,2026-12-25,49d8ddd,lpm_cluster,signoff,3.2,,8.6,,0,13510.4,93816,"SIGNOFF FAIL on levels alone (the tile's report was tile_signoff_8's FAIL); 28 checks pass incl. routing, electrical, slack 36 of 36, IR 1.22% VDD and 1.58% VSS, DRC, LVS; 402.35 mW"
tile_signoff_9,2026-12-25,e3f9c50,lpm_tile,signoff,3.4,,4.0,,0,2712.0,16774,"SIGNOFF PASS: 28 checks passed, die-area goal met; testbench output checks from the first reset edge (16bfa76); layout unchanged"
top_function_1,2026-12-25,fd44e5a,lpm_cluster,function,,,,,,,,"sign-off bench, coverage and mutants only (--only, own output folder): bench 15 of 15, mutants 28 of 30 and 19 of 20 control; the frame-table read-address mutant is now caught by the banks case; survivors lpm_placement.sv:86, lpm_lane.sv:226 and lpm_lane.sv:337"
tile_signoff_10,2026-12-25,7aa2b02,lpm_tile,signoff,3.4,,4.0,,0,2712.0,16774,"SIGNOFF PASS with the release bars (--release) on the existing layout, own output folder: 29 checks, record 18 of 18 within bounds"
tile_signoff_11,2026-12-25,95c6124,lpm_tile,signoff,3.4,,4.0,,0,2712.0,16774,"release 1.0, clean clone, --release at six jobs beside the top's build: SIGNOFF PASS, 29 checks, record 18 of 18; mutants 29 of 30 and 18 of 20 control; final DEF checksum as in every earlier build"
top_signoff_8,2026-12-25,95c6124,lpm_cluster,signoff,3.2,,8.6,,0,13510.4,93816,"release 1.0, clean clone, --release at twelve jobs beside the own checks: SIGNOFF PASS, 30 checks, levels reads tile_signoff_11, record 19 of 19; every main figure equal to top_signoff_7; layout of top_route_12 (same DEF checksum); make signoff exit 0 after 18,619 s"
top_eco_1,2026-12-26,3fb7898+wip,lpm_cluster,function_eco,-1047.3,,,,,,,"release 1.1 lane rule with queue counts compared in the join's cycle; cones of 68 changed registers copied (534 cells, 110 removed); stopped after the first route: 22 levels from push_first to room_two"
top_eco_2,2026-12-26,3fb7898+wip,lpm_cluster,function_eco,-228.2,-16473.0,20.5,,,,,"counts compared a cycle ahead (6 registers), cones copied (404 cells, 163 removed); per-mode timing of the final stage; equivalence not proved (order registers without names in the proof's reference)"
top_eco_3,2026-12-26,3fb7898+wip,lpm_cluster,function_eco,-381.1,,,,,,,"nets rectified (14) in place of copied cones, 255 cells; repair stalled on a port path that the two-corner session misjudged"
top_eco_4,2026-12-26,3fb7898+wip,lpm_cluster,function_eco,-377.9,,,,,,,"second word's lane formed beside the first word's choice (RTL); 233 cells and 6 registers; same stall as top_eco_3"
top_eco_5,2026-12-26,3fb7898+wip,lpm_cluster,function_eco,-217.9,,,,,,,"ports left out of the session's repair, 232 cells on failing paths swapped to SLVT; not equivalent: 44 registers differ on a fresh random seed"
top_eco_6,2026-12-26,3fb7898+wip,lpm_cluster,function_eco,-78.0,,,,,,,"released nets reused only if at most three levels deeper; not equivalent (same patch method as top_eco_5)"
top_eco_7,2026-12-26,cfbab6d,lpm_cluster,function_eco,-109.5,-6798.4,3.8,,0,13546.8,94159,"patch checked on two fresh sets of 16,384 patterns: 17 rectified nets, 250 cells and 6 registers, 37 removed; routed netlist proved equal to the patched RTL; per-mode timing: new paths met within 19 ps in session, but occupied[0] to the crossbar 109.5 ps short from the new loads on the released net"
top_eco_function_1,2026-12-26,d29a182,lpm_cluster,signoff,,,,,,,,"ECO configuration, --only lock,design,bench,coverage,mutants,goals on the patched copy: bench 15 of 15, coverage 100% lines, mutants 28 of 30 and 18 of 20 control; schedule 1,997, shared 1,998, workload 2,000, latency 135; goals 9 of 10 (die area not measured in a function run)"
top_eco_logic_1,2026-12-26,cfbab6d,lpm_cluster,signoff,,,,,,,,"ECO configuration, --only logic on top_eco_7's final DEF: size, structure, equiv, crossings, rtl and frozen (7 of 7) pass; cells added 380, removed 37, resized 212, moved 0, nets rerouted 3,695"
top_eco_8,2026-12-26,4ae5aba,lpm_cluster,function_eco,6.3,0.0,8.7,,0,13573.1,94461,"patch of top_eco_7; repair may buffer released nets (released cells held); 9 cells swapped to SLVT; per-mode timing func SS +6.3 / hold FF +8.7, shift SS +1,739.7; router violations 0, unrouted 0; flat timing func SS +6.5 setup, +10.2 hold"
top_eco_logic_2,2026-12-26,4ae5aba,lpm_cluster,signoff,,,,,,,,"ECO configuration, --only logic,gatesim on top_eco_8: size, structure, equiv, crossings, rtl, gatesim 24 of 24 pass; frozen 6 of 7, placement: _091825_ moved by one site"
top_eco_9,2026-12-26,b31414e,lpm_cluster,function_eco,4.8,0.0,8.7,,0,,,"released cells set back before each legalization; DEF e03076cf, rebuilt the same by make; own checks and views on top_eco_8/9 pass except the top's floorplan and scan check (6 flip-flops without scan)"
top_eco_logic_3,2026-12-26,b31414e,lpm_cluster,signoff,,,,,,,,"ECO configuration, --only logic on top_eco_9: size, structure, equiv, crossings, rtl, frozen 7 of 7 pass; cells added 684, removed 37, resized 9, moved 0, nets rerouted 4,683"
top_eco_10,2026-12-26,de21bcc,lpm_cluster,function_eco,4.0,0.0,8.7,,0,,,"new registers stitched into scan chain 5 as SDFH; DEF f1089e26; floorplan and scan check 0 failures, scan shift 8 chains, equivalence with the patched RTL pass"
top_eco_logic_4,2026-12-26,de21bcc,lpm_cluster,signoff,,,,,,,,"ECO configuration, --only logic on top_eco_10: size, structure, equiv, crossings, rtl, frozen 7 of 7 pass; cells added 709 (256 patch, the rest repair buffers), removed 37, resized 5, moved 0, nets rerouted 4,651"
top_eco_timing_1,2026-12-26,4ae5aba,lpm_cluster,signoff,3.0,,8.6,,,,,"ECO configuration, --only timing on top_eco_8: slack 36 of 36, corners 11 of 11, electrical 13 of 13 pass; parasitics fails at SS, TT and FF: 15 ECO nets (new registers' outputs, their clock leaves, patch and repair nets) without or with partial parasitics"
top_eco_11,2026-12-26,77c2de9,lpm_cluster,function_eco,4.0,0.0,8.7,,0,,,"top_eco_10 with the new registers' names escaped in the database; netlist file identical to top_eco_10's; sign-off parasitics and frozen check (top_eco_check_1) unfinished at landing"
top_eco_check_1,2026-12-26,77c2de9,lpm_cluster,signoff,3.2,,8.6,,,,,"ECO configuration, --only parasitics,frozen on top_eco_11: parasitics 3 of 3 (no unannotated net at any corner), frozen 7 of 7; its timing sessions read func SS +3.2 setup, +20.6 hold, FF +162.4 setup, +8.6 hold"
top_eco_12,2026-12-26,576f7b2,lpm_cluster,function_eco,,,,,,,,"deterministic patch (252 cells and 6 registers added, 38 removed): stopped at the second repair's legalization (DPL-0033, one overlap): a released cell set back to its place overlapped a locked new cell that repair had upsized"
top_eco_13,2026-12-26,576f7b2+wip,lpm_cluster,function_eco,-32.9,-1167.2,8.7,,0,13579.3,94521,"legalization locks only released cells: routed, but 64 endpoints fail at SS; the rectification chosen by name for _056515_ puts 21 levels ahead of read_slot (12 new, 9 released); 198 cells swapped to SLVT"
top_eco_14,2026-12-26,35a07b1,lpm_cluster,function_eco,3.2,0.0,8.7,,0,13574.1,94477,"ties of equal gain go to the rectification with the fewest levels (_062867_ from _049023_, 9 levels): 251 cells and 6 registers added, 40 removed; no SLVT swap; per-mode func SS +3.2 (occupied[0] to the crossbar), hold SS +20.5, FF +163.8 / +8.7; shift SS +1,739.7; DEF 75e11447"
top_eco_mutants_1,2026-12-26,576f7b2,lpm_cluster,signoff,,,,,,,,"ECO configuration, --only mutants on the patched RTL: 28 of 30, 18 of 20 control; survivors lpm_placement.sv:86, lpm_lane.sv:226, lpm_lane.sv:337 (as in release 1.0) and lpm_tile_config.sv:71 (beat[1] inverted on the hold branch of the beat count)"
top_eco_own_14,2026-12-26,35a07b1,lpm_cluster,own_checks,3.2,0.0,7.4,,,,94477,"make signoff-beside on top_eco_14: flat timing func SS +3.2 / +10.3, FF +165.8 / +7.4, shift SS +836.1, FF +1,736.0; SLVT 13.04%; floorplan and scan checks 0 failures; scan shift 4 and 8 chains; four-state and random-start pass; withdrawn shape 95 files, 0 findings; equivalence with the patched RTL; views pass"
top_eco_whole_1,2026-12-26,35a07b1,lpm_cluster,signoff,3.0,,8.6,,0,13574.1,94477,"ECO configuration, whole run on top_eco_14 with --record: SIGNOFF PASS, 30 checks (record not compared: 21 figures written to runs/signoff.csv); slack 36 of 36, func SS +3.0 setup, FF +8.6 hold; IR 1.22% VDD, 1.58% VSS; 402.55 mW; frozen 7 of 7 (cells added 701, removed 40, resized 0, moved 0, nets rerouted 4,726); goals 10 of 10 (schedule 1,997, shared 1,998); mutants 28 of 30, 18 of 20; 16,021 s"
flow_gate_1,2026-12-26,7395eb4,lpm_tile,flow_check,,,,,0,,,"supply and macro counts of the final stage on bad inputs, scratch sessions on the tile's 6_final (DEF d7f06122): one memory's VDD vias removed gives unconnected_supply 1 and check_flow exit 1; a cell off VDD 1; an overlapping, a displaced and an R90 memory give illegal_macros 2, 1, 2; a summary without the keys fails; final.tcl without the router report stops (exit 1); the clean database passes"
flow_gate_2,2026-12-26,f302382,lpm_cluster,flow_check,,,,,0,,,"the same on the top's 6_final of the release build (DEF 242fe1cc): the 880 VDD vias inside u_tile5's outline removed give unconnected_supply 1 (the grid check names u_tile5) and check_flow exit 1"
release11_try1,2026-12-26,f302382,lpm_cluster,signoff,,,,,,,,"make signoff from a clean clone under /var/cache, stopped by hand 40 minutes in: the tile's sign-off gave SIGNOFF PASS with 28 checks, lock not applicable (no lock folder beside the clone), and the build rebuilt the tile (d7f06122), the top (242fe1cc) and the ECO top (75e11447) with 0 unconnected supply pins and 0 illegal macros; run again from a clone beside the lock"
tile_signoff_12,2026-12-26,f302382,lpm_tile,signoff,3.4,,4.0,,0,2712.0,16774,"release run of 1.1, clean clone, --release at six jobs beside the top's build and ECO: SIGNOFF PASS, 29 checks, record 18 of 18; IR 0.59%, 41.56 mW; mutants 29 of 30 and 18 of 20 control; final DEF d7f06122"
top_eco_release_1,2026-12-27,f302382,lpm_cluster,signoff,3.0,,8.6,,0,13574.1,94477,"release run of 1.1, clean clone, ECO configuration with --release at twelve jobs beside the own checks: SIGNOFF PASS, 31 checks, record 23 of 23, goals 10 of 10 (schedule 1,997, shared 1,998), frozen 7 of 7 (701 added, 40 removed, 0 moved); IR 1.22% VDD, 1.58% VSS; 402.55 mW; mutants 28 of 30, 18 of 20; ECO DEF 75e11447; 12,647 s; make signoff exit 0 after 15,122 s"
top_eco_own_release_1,2026-12-27,f302382,lpm_cluster,own_checks,3.2,0.0,7.4,,,,94477,"own checks in the release run of 1.1: flat timing func SS +3.2 / +10.3, FF +165.8 / +7.4, shift SS +836.1, FF +1,736.0 / +7.4; SLVT 13.04%; floorplan and scan 0 failures; scan shift 4 and 8 chains; four-state 2 and random-start 6 runs; withdrawn shape 83 files, 97 with the views (make check-withdrawn after); equivalence tile 9 s, ECO top 42 s; views pass"
tile_signoff_13,2026-12-27,6c9cc29,lpm_tile,signoff,3.4,,4.0,,0,2712.0,16774,"make signoff again at 6c9cc29 (the flow check's final scripts), clean clone beside the lock, replaced build machine, --release at six jobs beside the top's build and ECO: SIGNOFF PASS, 29 checks, record 18 of 18; IR 0.54% VDD, 0.59% VSS; 41.56 mW; mutants 29 of 30 and 18 of 20 control; final DEF d7f06122 as in release 1.1"
top_eco_release_2,2026-12-27,6c9cc29,lpm_cluster,signoff,3.0,,8.6,,0,13574.1,94477,"make signoff again at 6c9cc29, ECO configuration with --release at twelve jobs beside the own checks: SIGNOFF PASS, 31 checks, record 23 of 23, goals 10 of 10 (schedule 1,997, shared 1,998), frozen 7 of 7 (701 added, 40 removed, 0 moved); IR 1.22% VDD, 1.58% VSS; 402.55 mW; mutants 28 of 30, 18 of 20; DEFs 242fe1cc and 75e11447 as in release 1.1; 10,975 s; make signoff exit 0 after 13,055 s"
top_eco_own_release_2,2026-12-27,6c9cc29,lpm_cluster,own_checks,3.2,0.0,7.4,,,,94477,"own checks in the make signoff run at 6c9cc29: flat timing func SS +3.2 / +10.3, FF +165.8 / +7.4, shift SS +836.1, FF +1,736.0 / +7.4; SLVT 13.04%; floorplan and scan 0 failures; scan shift 4 and 8 chains; four-state 2 and random-start 6 runs; withdrawn shape 83 files, 97 with the views (make check-withdrawn after); equivalence tile 7 s, ECO top 27 s; views pass"
response_slot_1,2026-12-27,cfc66d3,lpm_cluster,bench,,,,,,,,"the simulator with the response check and the ecc case's six saturated log reads: the released RTL and release 1.1's patched RTL and testbench pass all 12 runs; lpm_placement.sv:62 inverted and lpm_placement.sv:86 held at two each fail ecc with 5 errors (5 of the 6 reads), on both; stalls seed 11 on ecc passes with either fault"
response_slot_2,2026-12-27,cfc66d3,lpm_cluster,function,,,,,,,,"signoff --only design,bench,coverage,mutants on signoff/lpm_cluster.toml, files of cfc66d3: all pass; bench 18 s; mutants 29 of 30 and 19 of 20 control, lpm_placement.sv:86 caught by test=ecc; survivors lpm_lane.sv:226 and, in control, lpm_lane.sv:337"
response_slot_3,2026-12-27,cfc66d3,lpm_cluster,function,,,,,,,,"the same on signoff/lpm_cluster_eco.toml (patched RTL): all pass; bench 20 s; mutants 29 of 30 and 18 of 20 control, lpm_placement.sv:86 caught by test=ecc; survivors lpm_lane.sv:226 and, in control, lpm_lane.sv:337 and lpm_tile_config.sv:71 (run beside CI; CI at cfc66d3 set that one aside by rule, without proof, and gave 19 of 20)"
response_slot_4,2026-12-27,cfc66d3,lpm_cluster,bench,,,,,,,,"signoff --only bench on a clone of cfc66d3 with lpm_placement.sv:62 inverted: FAIL, bench 14 of 15 items, run test=ecc with the 5 errors of response_slot_1"
tile_signoff_14,2026-12-27,f95e9ed,lpm_tile,signoff,3.4,,4.0,,0,2712.0,16774,"make signoff at f95e9ed (the response check and ecc's saturated reads), clean clone beside the lock, empty HOME, --release at six jobs beside the top's build and ECO: SIGNOFF PASS, 29 checks, record 18 of 18; IR 0.54% VDD, 0.59% VSS; 41.56 mW; mutants 29 of 30 and 18 of 20 control; final DEF d7f06122 as in release 1.1"
top_eco_release_3,2026-12-27,f95e9ed,lpm_cluster,signoff,3.0,,8.6,,0,13574.1,94477,"make signoff at f95e9ed, ECO configuration with --release at twelve jobs beside the own checks: SIGNOFF PASS, 31 checks, record 23 of 23, goals 10 of 10 (schedule 1,997, shared 1,998), frozen 7 of 7 (701 added, 40 removed, 0 moved); IR 1.22% VDD, 1.58% VSS; 402.55 mW; mutants 29 of 30 (lpm_placement.sv:86 caught by test=ecc), 18 of 20; DEFs 242fe1cc and 75e11447 as in release 1.1; make signoff exit 0 after 9,426 s"
top_eco_own_release_3,2026-12-27,f95e9ed,lpm_cluster,own_checks,3.2,0.0,7.4,,,,94477,"own checks in the make signoff run at f95e9ed: flat timing func SS +3.2 / +10.3, FF +165.8 / +7.4, shift SS +836.1, FF +1,736.0 / +7.4; SLVT 13.04%; floorplan and scan 0 failures; scan shift 4 and 8 chains; four-state 2 and random-start 6 runs; withdrawn shape 83 files, 97 with the views (make check-withdrawn after); equivalence tile 6 s, ECO top 25 s; views pass"
