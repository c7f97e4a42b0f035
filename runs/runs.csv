run,date,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
tile_trial_s3_synth,2026-12-24,781c0fd,pcu_tile,synth,,,,,,3097.9,25367,S = 3 trial synthesis at SS
tile_trial_s4_synth,2026-12-24,781c0fd,pcu_tile,synth,,,,,,3988.9,32608,S = 4 trial synthesis at SS
tile_trial_s5_synth,2026-12-24,781c0fd,pcu_tile,synth,,,,,,4947.7,40384,S = 5 trial synthesis at SS
tile_trial_s3_place,2026-12-24,781c0fd,pcu_tile,place,-5.8,-36.5,11.2,,,3339.9,26014,S = 3 detailed placement; ideal clocks; chosen S
tile_trial_s4_place,2026-12-24,781c0fd,pcu_tile,place,-51.7,-3497.0,12.9,,,4339.4,33963,S = 4 detailed placement; ideal clocks
tile_ci_checks,2026-12-24,781c0fd,pcu_tile,global place,,,,,,,,S = 3; CI checks pass and fail on each of six damaged inputs
tile_place_s3,2026-12-24,9be0e22,pcu_tile,place,5.9,0.0,11.0,,,3636.6,28346,S = 3 base flow; ideal clocks; all path classes meet
tile_grt_s3,2026-12-24,9be0e22,pcu_tile,global route,-8.2,-22.2,14.9,0,,3999.5,32101,after CTS setup and hold repair; 3313 hold buffers (6.1% of area); worst is scan_en to a clock gate SE
top_synth_1,2026-12-24,ae812f1,pcu,synth,,,,,,3609,26090,top's own cells with the tile as a black box; 53% over the 17000 estimate
top_place_1,2026-12-24,7f4fd1e,pcu,place,-503.5,-157832,-16.3,,,3908,,tile view trial_s3; no setup repair; issue decision path across three bands; tile nets unbuffered
tile_place_s3_gate_order,2026-12-24,9be0e22,pcu_tile,place,3.3,0.0,13.1,,,3636.5,28346,scan chains grouped by clock gate; all path classes meet
tile_grt_s3_gate_order,2026-12-24,9be0e22,pcu_tile,global route,-20.0,-41.7,14.0,0,,3928.4,31130,2348 hold buffers (4.4% of area) from 3313; worst is scan_en to a clock gate SE
top_place_2,2026-12-24,a629c31,pcu,place,-21.5,-48.3,-16.0,,,5908,35665,tile view trial_s3; setup repair after placement; issue decision path and pt_in_credit fail
top_grt_1,2026-12-24,a629c31,pcu,global route,,,,4418,,5908,35665,M6 over rows at most 171 of 749 usable tracks; overflow in the 12 um spine
top_place_3,2026-12-24,f75f210,pcu,place,-109.5,-10889,-17.6,,,,,RTL 0a2dc9f; tile view trial_s3; legalization moved cells 94 um after repair; config to issue to counter chain
tile_route_trial,2026-12-24,6241f7e,pcu_tile,signoff,0.5,0.0,10.3,0,0,3970.4,,route1 variant; whole sign-off: ir 0.62% and 13 slew pins fail
top_place_4,2026-12-24,36bdc27,pcu,place,-54.0,-2146,-17.3,,,,,issue unit moved to the south band; tile view trial_s3; config to issue to counter chain carry
tile_slew_margin,2026-12-24,9be0e22,pcu_tile,global route,,,,GRT-0116,,,,SLEW_MARGIN 20; incremental global route after repair failed on congestion; setting taken out
tile_route_s3,2026-12-24,9be0e22,pcu_tile,signoff,3.4,0.0,11.8,0,0,3899.3,31130,"make tile-final at HEAD flow; SIGNOFF OPEN: ir VSS 0.68%, 58 slow pins, scan_out[0] port buffer, record"
tile_route_2,2026-12-25,51c8531,pcu_tile,signoff,5.8,0.0,9.1,0,0,3917.6,31388,SIGNOFF PASS; VSS straps to the east edge; repair at 290 ps; chain end buffers
top_place_5,2026-12-25,ff7a206,pcu,place,0.0,0.0,-11.3,,,6298.5,43366,scan in; routed tile views; channels 11.95 um
top_cts_1,2026-12-25,ff7a206,pcu,cts,8.2,,15.0,,,,,leaf and axi_clk balance; 2447 balance and 15512 hold buffers; placement parasitics
top_grt_2,2026-12-25,ff7a206,pcu,global route,,,,2214 at iteration 15,,,,stopped in iteration 18 of 30; hold-buffer and pass-through nets over the tiles
top_cts_2,2026-12-25,e6cf8d0,pcu,cts,8.2,,15.0,,,,,hold repair with HB4xp67 delay cells: 4211 hold cells
top_place_6,2026-12-25,90b322a,pcu,place,72.3,,,,,,,signal wires estimated on M6/M7: 3936 placement buffers in 1956 nets (was 6230); worst placed path +72.3 ps (ideal clocks)
top_cts_3,2026-12-25,90b322a,pcu,cts,6.0,,15.0,,,,50946,1752 balance buffers; 31 axi_clk root buffers; 6820 hold cells (HB4xp67); placement parasitics
top_grt_3,2026-12-25,90b322a,pcu,global route,-391.2,-133341.4,-212.3,0,,,,converged in iteration 22 (4738/809/127/8 at 5/10/15/20); no repair after global route; 4865 slew/cap violations; global route parasitics
top_route_1,2026-12-25,d4d8155,pcu,route,-418.9,-176500,-220.3,0,13730,6733.3,,"first detailed route: 2 passes; GDS; partial sign-off: setup SS, hold FF; 2950 slew pins; 659 LVS shorts"
top_grt_4,2026-12-25,d9104c1,pcu,global route,45.5,,,1685,,,,trial stopped at iteration 10 (6795/1685 at 5/10; top_grt_3 4738/809); scalar FIFO regions; sout0 in south-east corner; M4-M7 estimate: 4903 placement buffers; clusters 12/25: 3551 balance buffers; 7822 hold cells
top_cts_4,2026-12-25,303915f,pcu,global route,,,,20000,,,,trial: all scalar FIFOs below the macro columns; counter chain/config/issue drawn west; 3972 balance buffers (latest leaf 795.1 ps spans the north/east band corner); stopped at global route iteration 5 (10000 H + 10000 V listed)
top_grt_5,2026-12-25,b7ebfd3,pcu,global route,-290.6,-66596.3,-220.2,0,,,,top_route_2's global route: 4908/968/128/2 at 5/10/15/20; no overflow after 21; 1343 balance buffers (99% target 677.7 ps); 6331 hold cells; 4745 slew/cap pins; global route parasitics
top_route_2,2026-12-25,b7ebfd3,pcu,route,-399.7,-145400,-246.8,0,12238,6652.9,50099,3 router passes (34074/12567/12238); whole sign-off: 20 passed; IR VSS 1.53% (VDD pass); 2863 slew pins; 585 LVS shorts; scan shift 16 chains pass
top_grt_6,2026-12-25,b2f796b,pcu,global route,,,,36,,,,first run of the redesigned west band (build/top_j): 2958/427/70/56 at 5/10/15/20; failed GRT-0116 with 36 overflowed cells; 29 over the inner column's south macro from vin0 hold cells legalized east of the columns; balance target 736.3 ps; 7490 hold cells
top_grt_7,2026-12-25,b2f796b,pcu,global route,,,,,,,,clock trial (build/top_k): set_max_transition 60 -clock_path and CTS_BUF_DISTANCE 50; target 702.8 ps; flop clock transitions unchanged; failed GRT-0116 over the same macro
top_route_3,2026-12-25,ff8f30f,pcu,route,-370.2,-194700,-212.8,0,2,6781.8,42113,redesigned west band (build/top_l): GRT 0 overflow in 30:41; router 22280/4356/3168/165/30/2 in six passes; whole sign-off 22 passed; DRC and LVS pass; IR 2.31% VDD 1.92% VSS; 2501 slew pins; clock slew 128.4 ps TT
top_grt_8,2026-12-25,03b7b27,pcu,global route,-224.5,,-105.2,0,,,,tree nets split at 100 um and a buffer at each tile clock pin (build/top_m): balance target 658.0 ps; flops 665.3 to 803.2 ps with GRT parasitics; 3990 slew or load pins
top_route_4,2026-12-25,03b7b27,pcu,route,-257.4,-42600,-126.0,0,0,6793.0,42157,tree nets split at 100 um and a buffer at each tile clock pin (build/top_m): router 21923 to 0 in nine passes (58:30); whole sign-off 24 passed; routing DRC LVS pass; IR 2.30% VDD 1.94% VSS; port skew 72.4 ps; clock slew 128.8 ps TT; 2412 slew pins
top_grt_9,2026-12-25,4ced16c,pcu,global route,-217.0,-22828,-77.6,0,,,,seven-row stacks in the bands and channels and an edge strap pair east of the macro columns (build/top_n): GRT 0 overflow in 25:04; 4040 slew or load pins
top_route_5,2026-12-26,4ced16c,pcu,route,-290.0,,-98.6,0,0,6792.8,42155,same (build/top_n; filler and final in build/top_n0 without the ECO stage): router 21773 to 0 in eight passes (52:05); whole sign-off 25 passed; routing DRC LVS pass; IR 1.27% VDD 1.11% VSS passes; port skew 144.1 ps; clock slew 119.8 ps TT; 2353 slew pins
top_grt_10,2026-12-26,371c65c,pcu,global route,-133.6,-4977,-15.7,0,,,,repair after global route and a second whole global route (build/top_p; grt_repair.tcl): before -268.7 / -88.0 and 4087 pins; after 505 pins; hold repair 32 min
top_route_6_trial,2026-12-26,371c65c,pcu,route,-226.0,,-23.6,0,,,,"repair after global route (build/top_p): router 22658 to 0 in six passes (55:48); sign-off only slack electrical clocks: 183 setup endpoints, 67 hold; port skew 60.9 ps; 530 slew pins; DRC LVS IR not run"
top_route_6_trial_signoff,2026-12-26,371c65c,pcu,route,-226.0,-8855,-23.6,0,0,7503.8,,whole sign-off of the copy repaired after global route (build/top_p): 21 passed; grid LVS routing IR fail on the kept clock buffers' 4956 supply pins on no net and 200 cut-off repair buffers per rail; power 172.35 mW
top_grt_11,2026-12-26,259bcb2,pcu,global route,-413.7,,-106.9,0,,,,fanout limit 20 and balance heads split to 40 um (build/top_r): GRT 0 overflow in 28:24; 3572 slew or load pins; the repair after global route then displaced cells by 241174 um (HPWL +14%) and its new global route still had 14357 congested cells after ten rounds; stopped
top_route_6,2026-12-26,df107ec,pcu,route,-512.6,-287000,-147.5,0,0,6828.1,42855,same routed from the first global route without the repair (build/top_r): router 22649 to 0 in nine passes (64:55); whole sign-off 26 passed; routing DRC LVS IR pass; clock slew 63.1 ps TT on 1 pin; port skew 135.9 ps; 1789 slew and 29 load pins
top_grt_12,2026-12-26,62fe853,pcu,global route,-256.2,,-104.9,0,,,,balance heads split to 40 um without the fanout limit (build/top_u; constraints.tcl edited in a checkout; not committed): GRT 0 overflow in 21:40; 3941 slew or load pins; 1826 balance buffers; 6854 hold cells; not routed
top_grt_13,2026-12-26,62fe853,pcu,global route,-165.3,,-47.3,0,,,,same as top_grt_12 then the repair after global route without the fanout limit (build/top_u): 2254 buffers and 181 hold cells; legalization HPWL +1%; new global route 0 overflow in 17:55; 451 slow or loaded pins; not routed
top_grt_14,2026-12-26,daa79da,pcu,global route,-260.9,-21483,-101.0,0,,,,no fanout limit and clock gates clocked later by 179 buffers (build/top_v): GRT 0 overflow in 28:39; 4197 slew or load pins; 883 leaf balance buffers (1826 without the gates' change)
top_grt_15,2026-12-26,daa79da,pcu,global route,,,,,,,,repair after global route on top_grt_14 (build/top_v): 2493 buffers and 2114 hold cells (RSZ-0032 counted 78; its last pass only; counted on top_route_8's copy); +1.6 ps and +15.0 ps estimated; legalization displaced cells by 927075 um (HPWL +40%); stopped in its new global route
top_eco_1,2026-12-26,e5d4186,pcu,route,-91.9,-2933,-21.8,0,0,7610.1,,ECO stage routing the whole top again on a copy of build/top_p's routed top (build/top_w): router 22618 to 0 in seven passes (61 min); sign-off 22 passed; routing DRC LVS grid IR pass; 308 slew pins; port skew 69.3 ps; no synthesised netlist in the copy (gatesim size equiv not run)
top_route_7,2026-12-26,587a442,pcu,route,-278.6,-34480,-93.0,0,0,6747.9,,top_grt_14 routed from its first global route (build/top_v): router 23324 to 0 in nine passes (64:35); whole sign-off 26 passed; routing DRC LVS IR pass; port skew 78.2 ps; clock slew 76.2 ps TT on 2 pins; 2540 slew and 15 load pins; the ECO stage stopped with DPL-0017
top_grt_16,2026-12-26,6d82034,pcu,global route,-362.6,-4501,-90.5,0,,,,repair after global route on top_grt_14 with the bands taken out of the legalization (build/top_x): 2500 buffers and 2114 hold cells; +1.6 ps and +15.0 ps estimated; legalization 4104 um (HPWL +0.3%); new GRT 0 overflow in 20:14 detoured other clock nets: tile pins 139 ps apart; 344 slew or load pins
top_route_8,2026-12-26,6d82034,pcu,route,-303.8,-17640,-85.8,0,0,7411.2,,top_grt_16 routed (build/top_x): router 21731 to 0 in nine passes (59:12); sign-off 25 passed (record fails by design; not recorded); routing DRC LVS IR pass; 465 slew and 0 load pins; port skew 85.5 ps on 308 registers; clock slew 70.1 ps TT on 2 pins
top_grt_17,2026-12-26,f991247,pcu,global route,-132.2,-2084,-22.1,0,,,,clock nets routed first on top_route_7's tree (build/top_v probe): 0 overflow in 25:49; tile clock pins 457.5 to 466.6 ps at SS; 1 clock net over 1.6x its half-perimeter (11 before); keeping 10% of the tracks for all clock runs or the upper tree's runs overflowed
top_grt_18,2026-12-26,f991247,pcu,global route,-5.2,-14,13.1,0,,,,repair after global route on top_grt_17 then a clock-first global route (build/top_y): 2379 buffers and 353 hold cells; legalization 2342 um (HPWL +0.2%); 0 overflow in 10:51; tile pins within 9 ps; 264 slew or load pins
top_route_9,2026-12-26,f991247,pcu,route,-83.6,-3642,-22.3,0,0,7215.2,,top_grt_18 routed (build/top_y): router 26361 to 0 in eight passes (1:29:15 beside another sign-off); whole sign-off 26 passed; routing DRC LVS IR pass; 396 slew and 0 load pins; port skew 63.6 ps on 2 registers; clock slew 83.8 ps TT on 2 pins; clock-tree-top and exit-criteria pass; flat-timing fails 2 rows
top_grt_19,2026-12-26,151935f,pcu,global route,-78.4,-1695,13.7,0,,,,the flow from synthesis with the tile's corrected views (build/top_a): repair after global route then a clock-first global route; its detailed route was stopped after 18 minutes to free memory for the ECO runs
top_route_10,2026-12-26,151935f,pcu,route,-145.8,-1911,11.0,0,0,7322.7,,ECO on top_route_9 with the tile's corrected views (build/top_z): 2 far clock sinks moved; repaired to +20.5 ps and +15.0 ps; router 27245 to 0 in eight passes (69 min); sign-off 25 passed (clocks fail only on their pending row; not recorded); port skew 52.4 ps FF; clock slew 32.3 ps TT; hold met; 206 slew pins; clock-tree-top and exit-criteria pass; flat-timing fails 1 row (-151.1 ps)
top_grt_20,2026-12-26,a404b4e,pcu,global route,-10.6,-85,14.5,0,,,,second ECO pass on top_route_10 (build/top_z2): timing-driven global route (worst 10% of nets first) and a 20% slew margin; 301 buffers and 3 hold cells; 518 cells changed; repaired to +21.8 ps and +15.0 ps; 0 overflow in 11:11
top_route_11,2026-12-26,a404b4e,pcu,route,-48.7,-68,12.6,0,0,7398.4,,second ECO pass on top_route_10 routed (build/top_z2): router 27020 to 0 in nine passes (73 min); whole sign-off recorded: SIGNOFF OPEN 26 passed; clocks pass (port skew 51.4 ps FF; clock slew 31.2 ps TT); hold met; setup misses on 2 endpoints; 143/118/152 slew pins; all own checks but flat-timing (-54.1 ps) pass; handoff 18 views
top_grt_21,2026-12-27,80f3921,pcu,global route,13.1,0,8.6,0,,,,third ECO pass on top_route_11 routed (build/top_z3): tile inputs limited by the SDC; per-net slew repair on the extraction (277 nets; 288 buffers); setup margin 50 ps; resistance-aware global route (0 overflow in 19:49); second round found 1 violation (each net not estimated again); 183 slew pins (140 tile inputs) on the second global route read afresh
top_route_12,2026-12-27,80f3921,pcu,route,34.3,0,5.5,0,7,7522.0,,"third ECO pass (build/top_z3): router 21130 to 10 in ten passes (107 min); whole sign-off recorded: SIGNOFF OPEN 26 passed, open routing (7 router markers at u_sout1) and electrical; a first sign-off run failed slack only on its stale pending row; clocks pass (port skew 43.8 ps; clock slew 32.1 ps TT); 135/114/113 slew pins with tile inputs; every own check passes including flat-timing (+5.9 ps); handoff 18 views"
top_grt_22,2026-12-27,ee620e7,pcu,global route,27.8,0,8.6,0,,,,third ECO pass again on top_route_11 routed with the tile views' inputs limited and the per-net repair's resistance from route guides (build/top_z5): second round 133 buffers in 129 nets; 170 then 158 slew pins (128 tile inputs) on the global route read afresh; its detailed route was stopped unfinished for want of time; started again on 2026-12-27 and stopped in its second pass (21107 violations after its first) to free memory for top_route_13
top_grt_23,2026-12-27,7422bdc,pcu,global route,34.3,0,10.1,0,,,,slew ECO on top_route_12 routed (build/top_z7): 235 buffers on the routed paths of 224 nets with pins over 275 ps and 1 hold buffer; 467 nets routed again incrementally with every other wire kept; judged with the kept wires extracted and the rest on their global route: 0 pins over 320 ps (135 before)
top_route_13,2026-12-27,08dbe14,pcu,route,38.5,0,10.2,0,0,7583.7,,"slew ECO on top_route_12 (top_grt_23) routed with every signal wire taken out and the guides kept (build/top_z7): 21906 to 0 in twelve passes (2:40:21 at 12 threads; a first start stopped in its tenth); whole sign-off recorded: SIGNOFF OPEN 28 passed, open electrical only (3/2/13 pins over 320 ps at SS/TT/FF, up to 21.6 ps over); routing DRC LVS clocks slack IR pass; every own check passes; axi_clk 39.9 ps early at FF in clock-tree-top (judged at SS only)"
top_grt_24,2026-12-27,d0926d8,pcu,global route,38.5,0,9.8,0,,,,second slew ECO on top_route_13 routed (build/top_z8): target 300 ps; 30 pins over 300 ps and 3 over 320 ps in the flow's extraction; 6 buffers on 6 nets and 1 driver resized to BUFx24 (no free spot on its path); no hold cell; 14 nets routed again incrementally; judged with the kept wires extracted: 0 pins over 320 ps
top_route_14_kept,2026-12-27,d0926d8,pcu,detailed route,,,,0,64,,,"first detailed routes of top_grt_24, with every other wire kept: 1179 then 785 violations and DRT-1231 in the third pass on gen_sin[2].u_sin/gen_entry[7].stored[23] SE (the third kept-wire start to stop so); a probe of the clean top_route_13 with every wire kept read 770 spacing violations on M1 and M2 (529 at clock nets); with the 2026 clock nets also taken out: 3908 537 370 187 81 64 with no DRT-1231; stopped in its seventh pass when the session ran out"
top_route_14,2026-12-27,5ee572f,pcu,signoff,38.2,0,11.3,0,0,7585.5,,"top_grt_24 routed with the wires of the 2026 clock and non-default-rule nets and the changed nets taken out and every other wire kept (ECO_REROUTE_CLOCKS=1, build/top_z8): 3908 to 0 in fifteen passes (1:36:33 at 12 threads); whole sign-off SIGNOFF PASS, 29 passed (first for the top; a first run failed only on the stale pcu:electrical pending row); 0 pins over 320 ps, worst 299.7 ps (SS); port skew 44.5 ps FF; clock slew 31.7 ps TT; IR 1.27% VDD; 173.79 mW; every own check passes; axi_clk 41.1 ps early at FF (judged at SS only)"
clean_signoff_1,2026-12-27,ea5f6f3,pcu_tile,signoff,5.8,0.0,9.1,0,0,3917.6,,make signoff on a clean clone with an empty build folder: tile to GDS and its sign-off in 52 min (route 26.9 min at 6 threads); SIGNOFF PASS 29 passed; record check finds tile_route_2 figures exactly
clean_signoff_1,2026-12-27,ea5f6f3,pcu,global route,-25.6,-163.4,14.4,0,,,,"same clean make signoff, top: placement 3.1 min, clock tree 7.1, global route 33.6, repair and new global route 32.7 (1231 slew buffers, 139 hold); 267 pins over the transition or load limit; stopped in the first pass of detailed route for want of session time"
top_route_15,2026-12-28,ada13b1,pcu_tile,signoff,5.8,0.0,9.1,0,0,3917.6,,"tile rebuilt from an empty build folder on a new machine (make tile-final 50 min at 6 threads, views of 6_final); whole sign-off SIGNOFF PASS 29 passed (-j 3, 29 min); record check finds tile_route_2 figures exactly; tile-cells 15.72% SLVT, 4.78% hold buffers"
top_route_15,2026-12-28,ada13b1,pcu,global route,-7.5,-7.5,12.8,0,,7904.0,54037,"RTL b2b6c96 by make from an empty build folder: first global route 55 min (20 extra iterations for a few gcells), repair after global route -56.7 to +0.8 ps (1504+13 buffers, 99 hold, 68 resized; 6 band members left free after the DPL-0033 fix) and new global route 42 min, 0 overflow; report 281 pins over the transition or load limit; make top-cells: top 14.94% SLVT (6658 of 44561), whole unit 15.60%"
top_route_15,2026-12-28,ada13b1,pcu,detailed route,,,,,9109,,,"first detailed route at 12 threads: 31230 15336 14826 9803 9109 after five passes (2 h; top_route_9: 26361 6591 5051 532 91); stopped as not converging and unable to end within the session; no routed database, no ECO, no sign-off"
top_route_16,2026-12-29,ada13b1,pcu,detailed route,,,,,15336,,,"probe on top_route_15's global route: the global route again without the timing-driven and resistance-aware options gives identical congestion reports through ten extra iterations; the router's second pass (6 threads) reads 15336 as before, 8665 of them in a strip of the west band east of the inner FIFO column (x 30 to 45 um, y 82 to 104 um); no fix run"
top_route_17,2026-12-29,58d6bb0,pcu_tile,signoff,5.8,0.0,9.1,0,0,3917.6,,"tile rebuilt from an empty build folder on a new machine (make tile-final, views of 6_final); whole sign-off SIGNOFF PASS 29 passed (-j 8); record check finds tile_route_2 figures exactly; tile-cells 15.72% SLVT, 4.78% hold buffers"
top_route_17,2026-12-29,fc7a1ef,pcu,global route,4.4,0.0,14.7,0,,7816.3,53505,"RTL b2b6c96 with the flow's legalization run with the bands taken out (the clock tree step's legalizer had packed the issue register's strip into its two ends, 62.5 mm moved; now 2.5 mm): first global route 47 min (18 extra iterations), repair -55.8 to +7.3 ps (1352+10 slew, 1 setup, 68 hold buffers), new global route 0 overflow; report 297 pins over the transition or load limit; make top-cells: top 15.13% SLVT (6661 of 44029), whole unit 15.63%"
top_route_17,2026-12-29,fc7a1ef,pcu,detailed route,,,,,41,,,"first detailed route of top_route_17's global route at 12 threads: 21319 5861 4201 861 579 66 41 41 after ten passes, 2 h 2 min (top_route_15: 31230 15336 14826 9803 9109; top_route_9: 26361 6591 5051 532 91 5); after the sixth 355 of 369 in the east band, 292 in x 400 to 410 um, y 150 to 160 um (u_sout1 logic and entry clocks); 5_2_route.odb saved; no ECO, no sign-off"
top_route_18,2026-12-30,205bc58,pcu_tile,signoff,5.8,0.0,9.1,0,0,3917.6,,"tile rebuilt from an empty build folder on a new machine (make tile-final, views of 6_final); whole sign-off SIGNOFF PASS 29 passed (-j 3); record check finds tile_route_2 figures; tile-cells 15.72% SLVT"
top_route_18,2026-12-30,205bc58,pcu,global route,4.4,0.0,14.7,0,,7816.3,53505,"RTL b2b6c96 rebuilt by make from an empty build folder: clock tree, global route and repair repeat top_route_17 exactly (6234 hold buffers, 18 extra iterations, -55.8 to +7.3 ps, 297 slow pins)"
top_route_18,2026-12-30,b5cbf51,pcu,detailed route,,,,,0,,,"first detailed route with the non-default rule taken off the 220 nets of gated clock subtrees (flow/pcu/pre_route.tcl): 18786 4191 3282 245 109 27 0, clean after seven passes in 37 min 25 s at 12 threads (top_route_17 on the same global route: 41 after ten passes, 2 h 2 min)"
top_route_18,2026-12-30,0d9dbd2,pcu,slack,,,-5.9,0,0,,,"three slew ECO passes on the first routed top (275/300/300 ps, setup repair, clock and changed nets routed again, every other wire kept): router 17411..0 in 27:47, 2488..0 in 33:38, 2319..0 in 24:11; sign-off after pass 1: setup -8.6 ps, 2 slew pins 1.7 ps over, clock slew 62.4 ps TT; signoff --only slack after pass 3: electrical passes, setup met, hold FF -5.9 ps on 12 north pass-through inputs (clock leaf split after the hold repair); make top-cells 14.85% top, 15.58% unit; not signed off"
