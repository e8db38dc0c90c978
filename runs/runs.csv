run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
first-synthesis,545f940,sad_tile,synthesis,,,,,,2065.4,13253,H = 8
first-synthesis,545f940,sad_tile,placement,42.0,0,17.2,,,2396,14278,H = 8; ideal clock; SLVT 13.8%
first-synthesis,545f940,mitosis_hdr,synthesis,,,,,,22581.5,40582,tile as black box; H = 8
first-synthesis,545f940,mitosis_hdr,placement,-137.8,-2262.6,17.3,,,58706,,trial tile views from the placed tile; IR 4.8%
tile-first-route,99bebfc,sad_tile,placement,38.8,0,2.7,,,2899.8,17472,H = 10; ideal clock; SLVT 9.6%
tile-first-route,99bebfc,sad_tile,cts,17.9,0,6.5,,,3015.3,18551,SS setup; FF hold; 112 clock buffers
tile-first-route,99bebfc,sad_tile,global route,19.2,0,8.5,0,,3018.2,18604,
tile-first-route,99bebfc,sad_tile,detailed route,23.4,0,9.1,0,0,3018.2,18604,extracted; SLVT 6.1%
tile-first-route,99bebfc,sad_tile,signoff,30.6,0,8.7,,0,3018.2,18604,IR 0.35% at 5.36 mW (TT); skew 15 ps; latency 176 ps (SS)
top-first-route,72abab0,mitosis_hdr,placement,-50.2,-125.3,40.5,,,13208.8,80839,ideal clock; SLVT 2.8%; rail stacks at a 78 nm cut pitch
top-first-route,72abab0,mitosis_hdr,cts,33.2,0,7.4,,,12197.7,72874,SS setup; FF hold; 2268 tree buffers and 22 SRAM clock buffers; 1270 hold buffers
top-first-route,72abab0,mitosis_hdr,global route,20.8,0,8.3,0,,12229.2,72901,-28.9 ps before repair; crosstalk buffering off; 290 tracks over the adjusted capacity
top-first-route,72abab0,mitosis_hdr,detailed route,34.5,0,8.2,0,0,12229.2,72901,extracted; SLVT 3.2%; scan_in[0] pins of the tiles guarded on M4
top-first-route,72abab0,mitosis_hdr,signoff,-267.7,,7.2,,0,12275.2,73302,before the pin guards; FAIL: scan_in in one cycle (func SS); 10 router markers on M4; s_axis_tlast unread; IR 0.93% at 192.7 mW
top-first-route,72abab0,mitosis_hdr,signoff,-268.9,,8.0,,,12229.2,72901,final layout; routing slack electrical clocks only; routing passes; slack fails on the same scan_in paths; skew 51.3 ps; latency 407 ps (SS)
second-run,e366f60,mitosis_hdr,signoff,35.0,0,8.0,,0,12229.2,72901,SIGNOFF PASS; scan_in bounded at ten cycles in func; IR 0.92%; 192.5 mW; skew 51.3 ps
clean-a,b255554,both,signoff,,,,,,,,"SIGNOFF PASS at both levels, figures equal to clean-c; own checks 7 of 8: top equivalence undecided (no relation found, golden x held free); 6349 s wall"
clean-b,011898a,both,signoff,,,,,,,,"stopped during the top's sign-off once the undecided equivalence was traced to the golden x setting"
clean-c,caf67d5,sad_tile,synthesis,,,,,,2530.6,16216,6 s wall
clean-c,caf67d5,sad_tile,placement,38.8,0.0,2.6,,,2927,17472,9 s wall
clean-c,caf67d5,sad_tile,cts,17.9,0.0,6.5,,,3042,18551,12 s wall
clean-c,caf67d5,sad_tile,global route,19.2,0.0,8.5,0,,3045,,
clean-c,caf67d5,sad_tile,detailed route,23.4,0.0,9.1,,0,3045,18604,14 s wall
clean-c,caf67d5,sad_tile,eco,23.4,0.0,9.1,,,3045,18604,"5 s wall; ECO added 0, removed 0, resized 0, moved 0, nets rewired 0"
clean-c,caf67d5,sad_tile,final,23.3,0.0,9.1,,0,3045,18604,7 s wall
clean-c,caf67d5,mitosis_hdr,synthesis,,,,,,23749.5,46960,13 s wall
clean-c,caf67d5,mitosis_hdr,placement,-50.2,-125.3,40.5,,,66704,80869,49 s wall
clean-c,caf67d5,mitosis_hdr,cts,33.2,0.0,7.4,,,65693,72904,54 s wall
clean-c,caf67d5,mitosis_hdr,global route,20.8,0.0,8.3,324,,65724,,
clean-c,caf67d5,mitosis_hdr,detailed route,34.5,0.0,8.2,,0,65724,72931,81 s wall
clean-c,caf67d5,mitosis_hdr,eco,34.5,0.0,8.2,,,65724,72931,"28 s wall; ECO added 0, removed 0, resized 0, moved 0, nets rewired 0"
clean-c,caf67d5,mitosis_hdr,final,33.7,0.0,8.2,,0,65724,72931,44 s wall
clean-c,caf67d5,sad_tile,signoff,30.6,0,8.7,,0,3018.2,18604,SIGNOFF PASS; outline 4730.9 um2 in its goal; IR 0.35%; 5.30 mW; skew 15.1 ps (sign-off); 1048 s wall
clean-c,caf67d5,mitosis_hdr,signoff,35.0,0,8.0,,0,12229.2,72901,SIGNOFF PASS; outline 92279 um2 in its goal; IR 0.92%; 192.5 mW; skew 51.3 ps (sign-off); 3286 s wall
clean-c,caf67d5,both,own checks,,,,,,,,10 of 10 pass in 258 s; make signoff 4705 s wall in all
power-tile-v0,a4ef7bc,sad_tile,signoff power,,,,,,,,"trial, uncommitted: difference bank removed, (a > b) ? a - b : b - a summed; 5.061 mW (comb 3.519, seq 1.118, clock 0.424)"
power-tile-v3,a4ef7bc,sad_tile,signoff power,,,,,,,,"trial, uncommitted: comparator form, window copy with every reference row; 4.892 mW"
power-tile-v3d,a4ef7bc,sad_tile,signoff power,,,,,,,,"trial, uncommitted: v3 at placement density 0.80; 4.766 mW"
power-tile-v5,a4ef7bc,sad_tile,signoff power,,,,,,,,"trial, uncommitted: window register kept only for lone windows; 4.612 mW"
power-tile-v6,a4ef7bc,sad_tile,signoff,11.2,0,7.1,,0,2755.0,19294,"trial, uncommitted: subtraction with conditional inversion (committed as c79d8cf); 4.046 mW; SIGNOFF FAIL on record only"
power-top-a,a4ef7bc,mitosis_hdr,cts,,,,,,,,"trial, uncommitted: signal wires estimated as M5; own logic 21.00 mW in the flow's report (release 1.0 20.80)"
power-top-b,a4ef7bc,mitosis_hdr,cts,,,,,,,,"trial, uncommitted: clock slew aim 70 ps; own logic 20.03 mW in the flow's report"
power-top-c,a4ef7bc,mitosis_hdr,cts,31.3,0,6.6,,,,,"trial, uncommitted: and skew aim 40 ps; own logic 19.94 mW in the flow's report"
power-top-d,a4ef7bc,mitosis_hdr,cts,12.7,0,6.6,,,,,"trial, uncommitted: and repair_timing -recover_power 100; 19.99 mW"
power-top-e,a4ef7bc,mitosis_hdr,cts,43.0,0,5.6,,,,,"trial, uncommitted: and power-priced placement on the workload's port activity; 20.34 mW"
power-top-f,a4ef7bc,mitosis_hdr,signoff power,35.9,0,7.5,,,,,"trial, uncommitted: clock slew 70 ps, skew 40 ps (committed as dbc9c29); own logic 20.22 mW; clock slew 46.4 ps at TT"
power-top-g,a4ef7bc,mitosis_hdr,cts,31.4,0,6.2,,,,,"trial, uncommitted: and placement density 0.70; 19.99 mW in the flow's report against 19.83"
power-top-i,1c4ed9f,mitosis_hdr,signoff power,15.9,0,5.9,,,,,"trial, uncommitted: f and write-queue isolation; own logic 19.99 mW"
power-top-j,1c4ed9f,mitosis_hdr,signoff power,31.5,0,7.9,,,,,"trial, uncommitted: f and SRAM clock gates; own logic 19.78 mW; total 103.7 mW without the tiles"
power-top-k,dbc9c29,mitosis_hdr,signoff power,,,,,,,,"trial, uncommitted: release 1.1's top RTL and flow with release 1.0's tile views; own logic 17.77 mW"
pins-a,4eca096,mitosis_hdr,route,,,,,105,,,"release 1.1's first run (clean-d start): tile pins from place_pins; detailed route stuck near 100 markers at the tiles' pins after 32 iterations; stopped"
pins-b,4eca096,mitosis_hdr,route,43.7,0,4.8,,0,,,"trial: tile at placement density 0.68, pins from place_pins; routed to no marker; tile 4.162 mW"
pins-c,4eca096,mitosis_hdr,route,,,,,0,,,"trial: tile pins at release 1.0's places, density 0.80 (committed as 5b6e1d8); routed to no marker; tile setup +11.4 ps, hold +6.7 ps on its own extraction"
clean-d,5b6e1d8,both,signoff,,,,,,,,"SIGNOFF PASS at sad_tile; mitosis_hdr FAIL: electrical port_buffers, the repair after the tree had taken the buffer off rst_n; own checks not reached"
clean-e,3d21154,both,signoff,,,,,,,,"SIGNOFF PASS at sad_tile, SIGNOFF OPEN at mitosis_hdr (goals: own_logic_power_mw 17.948, pending); own checks 9 of 10: handoff-sdc-check failed 4 tile figures, whose worst was set by input paths with the 2% margin; layouts equal clean-f's; 2950 s wall"
clean-f,e89f665,sad_tile,synthesis,,,,,,2382.9,16716,7 s wall
clean-f,e89f665,sad_tile,placement,9.4,0.0,14.2,,,2660,17946,10 s wall
clean-f,e89f665,sad_tile,cts,10.4,0.0,6.4,,,2776,19060,15 s wall
clean-f,e89f665,sad_tile,global route,7.8,0.0,7.0,4,,2787,,
clean-f,e89f665,sad_tile,detailed route,11.4,0.0,6.7,,0,2787,19140,15 s wall
clean-f,e89f665,sad_tile,eco,11.4,0.0,6.7,,,2787,19140,"5 s wall; ECO added 0, removed 0, resized 0, moved 0, nets rewired 0"
clean-f,e89f665,sad_tile,final,11.4,0.0,6.7,,0,2787,19140,5 s wall
clean-f,e89f665,mitosis_hdr,synthesis,,,,,,23715.6,46381,12 s wall
clean-f,e89f665,mitosis_hdr,placement,-87.3,-354.0,40.4,,,66555,78754,30 s wall
clean-f,e89f665,mitosis_hdr,cts,33.4,0.0,5.9,,,65446,70245,34 s wall
clean-f,e89f665,mitosis_hdr,global route,29.7,0.0,8.2,173,,65515,,
clean-f,e89f665,mitosis_hdr,detailed route,39.0,0.0,7.7,,0,65515,71101,46 s wall
clean-f,e89f665,mitosis_hdr,eco,39.0,0.0,7.7,,,65515,71101,"14 s wall; ECO added 0, removed 0, resized 0, moved 0, nets rewired 0"
clean-f,e89f665,mitosis_hdr,final,38.9,0.0,7.7,,0,65515,71101,15 s wall
clean-f,e89f665,both,signoff,,,,,,,,"SIGNOFF PASS at sad_tile, SIGNOFF OPEN at mitosis_hdr (goals: own_logic_power_mw 17.948, pending); top setup +52.9 ps, hold +7.2 ps"
clean-f,e89f665,both,own checks,,,,,,,,"10 of 10 pass in 148 s; make signoff 3149 s wall in all, beside a CI run for its first 965 s"
scan-a,f2ca195,both,signoff,,,,,,,,"development build: chains balanced (longest 843, top segments ahead of the tiles' chains), top lockups 525 to 81 and tile 30 to 0; sign-off slack and electrical pass, tile +11.9 / +7.5 ps, top +45.8 / +6.6 ps; tile power 4.066 mW, top own logic 17.48 mW"
spares-a,d6bd846,both,signoff,,,,,,,,"development build with pin tables, spares and the repaired scan_en net: tile structure failed on the latch allowance that no lockup matched any more (removed in 8f69e5c); slack passes, tile +16.4 / +7.1 ps, top +106.1 / +8.2 ps"
tree-a,96a3e1a,both,signoff,,,,,,,,"development build with the scan_en tree: the design review found the top's equivalence failing, 32 of 5682 tile inputs differ (each tile's scan_in driven by the top's segment, where the RTL ties it to the port)"
tree-b,2fe9190,both,signoff,,,,,,,,"development build with the top's segments behind the tiles' chains: sign-off slack, electrical, structure, equiv (and rtl at the top) pass, tile +6.9 / +5.6 ps, top +66.8 / +6.2 ps; 2 lockups out of tiles and 68 for skew; own checks pass, the hand-off check 40 of 40 on these layouts"
clean-g,9bc421f,sad_tile,synthesis,,,,,,2382.9,16716,4 s wall
clean-g,9bc421f,sad_tile,placement,34.0,0.0,13.9,,,2687,18163,8 s wall
clean-g,9bc421f,sad_tile,cts,7.8,0.0,5.8,,,2792,19244,8 s wall
clean-g,9bc421f,sad_tile,global route,3.7,0.0,6.9,0,,2806,,
clean-g,9bc421f,sad_tile,detailed route,4.8,0.0,6.5,,0,2806,19382,11 s wall
clean-g,9bc421f,sad_tile,eco,4.8,0.0,6.5,,,2806,19382,"3 s wall; ECO added 0, removed 0, resized 0, moved 0, nets rewired 0"
clean-g,9bc421f,sad_tile,final,4.7,0.0,6.5,,0,2806,19382,3 s wall
clean-g,9bc421f,mitosis_hdr,synthesis,,,,,,23715.6,46381,8 s wall
clean-g,9bc421f,mitosis_hdr,placement,-87.7,-175.4,33.7,,,66117,76204,30 s wall
clean-g,9bc421f,mitosis_hdr,cts,3.5,0.0,5.8,,,65688,72972,37 s wall
clean-g,9bc421f,mitosis_hdr,global route,54.2,0.0,7.4,226,,65835,,
clean-g,9bc421f,mitosis_hdr,detailed route,57.5,0.0,7.1,,0,65835,73810,44 s wall
clean-g,9bc421f,mitosis_hdr,eco,57.5,0.0,7.1,,,65835,73810,"18 s wall; ECO added 0, removed 0, resized 0, moved 0, nets rewired 0"
clean-g,9bc421f,mitosis_hdr,final,57.2,0.0,7.1,,0,65835,73810,18 s wall
clean-g,9bc421f,both,signoff,,,,,,,,"SIGNOFF PASS at sad_tile, SIGNOFF OPEN at mitosis_hdr (goals: own_logic_power_mw 17.954, pending); tile setup +6.9 ps, hold +5.6 ps; top setup +66.8 ps, hold +6.2 ps"
clean-g,9bc421f,both,own checks,,,,,,,,"14 of 14 pass in 652 s; make signoff 3710 s wall in all, beside a CI run of about 870 s and, for its first 15 minutes, a hand-off check on the development build"
eco-m1,349475b,mitosis_hdr,eco trial,-167.3,-797.8,7.1,,0,,73810,"metal-only on release 1.2's start: an AO22x1 spare as AND at each SRAM gate; SRAM enables -160.8 (alt2 bank 0), -150.6 (alt3 bank 3), -59.2, -15.2 ps at SS; 83 nets rewired; working tree, not committed"
eco-m2,8de3c0e,mitosis_hdr,eco trial,-69.2,-144.3,7.1,,0,,73810,"metal-only: far banks by a NAND2x1 and four INVx1 in parallel; SRAM enables -62.4 (alt2 bank 0), -2.2, -0.7 ps at SS; 111 nets rewired"
eco-m3,349475b,mitosis_hdr,eco trial,-70.3,-228.2,7.1,,0,,73810,"m2 with six inverters on the three worst banks and their long nets held to M6 and M7: -70.3, -22.7, -22.7 ps; working tree with the table of m2, not committed"
eco-p1,8de3c0e,mitosis_hdr,eco trial,57.2,0.0,7.1,,0,,73854,"frozen placement: an INVx1 and an AND2x2 beside each SRAM gate, start cells locked; SRAM enables +159.3 ps at SS, +99.3 ps hold at FF;  89 nets rewired; working tree, committed as 1397ffb"
dev-13,171b483,mitosis_hdr,signoff,,,,,,,,"development build: SIGNOFF FAIL on levels alone (the tile's sign-off report was copied from clean-g, older than the RTL), goals open (own_logic_power_mw 17.959); frozen 14 of 14, faults moved_cell caught; own checks 18 of 18 at e35117d"
ci-13,1623659,both,ci,,,,,,,,".ci/run from a fresh clone with an empty home folder: 10 of 10 checks in 972 s, beside run clean-h"
clean-h,1623659,sad_tile,synthesis,,,,,,2382.9,16716,4 s wall
clean-h,1623659,sad_tile,placement,34.0,0.0,13.9,,,2687,18163,9 s wall
clean-h,1623659,sad_tile,cts,7.8,0.0,5.8,,,2792,19244,10 s wall
clean-h,1623659,sad_tile,global route,3.7,0.0,6.9,0,,2806,,
clean-h,1623659,sad_tile,detailed route,4.8,0.0,6.5,,0,2806,19382,12 s wall
clean-h,1623659,sad_tile,eco,4.8,0.0,6.5,,,2806,19382,"4 s wall; ECO added 0, removed 0, resized 0, moved 0, nets rewired 0"
clean-h,1623659,sad_tile,final,4.7,0.0,6.5,,0,2806,19382,5 s wall
clean-h,1623659,mitosis_hdr start,synthesis,,,,,,23715.6,46381,8 s wall
clean-h,1623659,mitosis_hdr start,placement,-87.7,-175.4,33.7,,,66117,76204,42 s wall
clean-h,1623659,mitosis_hdr start,cts,3.5,0.0,5.8,,,65688,72972,40 s wall
clean-h,1623659,mitosis_hdr start,global route,54.2,0.0,7.4,226,,65835,,
clean-h,1623659,mitosis_hdr start,detailed route,57.5,0.0,7.1,,0,65835,73810,48 s wall
clean-h,1623659,mitosis_hdr start,eco,57.5,0.0,7.1,,,65835,73810,"17 s wall; ECO added 0, removed 0, resized 0, moved 0, nets rewired 0"
clean-h,1623659,mitosis_hdr start,final,57.2,0.0,7.1,,0,65835,73810,19 s wall
clean-h,1623659,mitosis_hdr,synthesis,,,,,,23715.9,46450,8 s wall
clean-h,1623659,mitosis_hdr,eco final,57.2,0.0,7.1,,0,65838,73854,"21 s wall; ECO cells added 44, cells removed 0, cells resized 0, cells moved 0, nets with other wiring 89, layers changed M1 M2 M3 M4 M5 V1 V2 V3 V4"
clean-h,1623659,both,signoff,,,,,,,,"SIGNOFF PASS at sad_tile, SIGNOFF OPEN at mitosis_hdr (goals: own_logic_power_mw 17.959, pending); frozen 14 of 14, faults 1 of 1; tile setup +6.9 ps, hold +5.6 ps; top setup +66.8 ps, hold +6.2 ps"
clean-h,1623659,both,own checks,,,,,,,,"18 of 18 pass in 605 s; make signoff 3814 s wall in all, beside a CI run of about 972 s"
trial-14a,cd6e024,sad_tile,synthesis,,,,,,2568.4,18962,5 s wall
trial-14a,cd6e024,sad_tile,placement,-22.9,-114.4,15.8,,,2900,20655,5 s wall
trial-14a,cd6e024,sad_tile,cts,0.6,0.0,5.6,,,3058,22266,7 s wall
trial-14a,cd6e024,sad_tile,global route,5.4,0.0,8.4,9,,3068,,
trial-14a,cd6e024,sad_tile,detailed route,9.0,0.0,6.1,,0,3068,22348,7 s wall
trial-14a,cd6e024,sad_tile,eco,9.0,0.0,6.1,,,3068,22348,"3 s wall; ECO added 0, removed 0, resized 0, moved 0, nets rewired 0"
trial-14a,cd6e024,sad_tile,final,8.8,0.0,6.1,,0,3068,22348,2 s wall
trial-14a,cd6e024,mitosis_hdr,synthesis,,,,,,23757.8,46867,6 s wall
trial-14a,cd6e024,mitosis_hdr,placement,-204.7,-3725.1,34.4,,,66421,76866,22 s wall
trial-14a,cd6e024,mitosis_hdr,cts,11.3,0.0,6.2,,,65527,70924,24 s wall
trial-14a,cd6e024,mitosis_hdr,global route,24.4,0.0,8.4,283,,65593,,
trial-14a,cd6e024,mitosis_hdr,detailed route,48.7,0.0,7.5,,2,65593,71456,65 s wall
trial-14a,cd6e024,mitosis_hdr,eco,48.6,0.0,7.5,,,65593,71456,"115 s wall; ECO added 0, removed 0, resized 0, moved 0, nets rewired 4"
trial-14a,cd6e024,mitosis_hdr,final,48.0,0.0,7.4,,0,65593,71456,11 s wall
trial-14b,f0fe479,sad_tile,synthesis,,,,,,2568.4,18962,5 s wall
trial-14b,f0fe479,sad_tile,placement,27.3,0.0,15.8,,,2904,20613,10 s wall
trial-14b,f0fe479,sad_tile,cts,10.0,0.0,6.2,,,3047,22126,7 s wall
trial-14b,f0fe479,sad_tile,global route,5.2,0.0,9.1,1,,3054,,
trial-14b,f0fe479,sad_tile,detailed route,10.2,0.0,7.6,,0,3054,22187,9 s wall
trial-14b,f0fe479,sad_tile,eco,10.2,0.0,7.6,,,3054,22187,"4 s wall; ECO added 0, removed 0, resized 0, moved 0, nets rewired 0"
trial-14b,f0fe479,sad_tile,final,10.1,0.0,7.7,,0,3054,22187,3 s wall
trial-14b,f0fe479,mitosis_hdr,synthesis,,,,,,23757.8,46867,6 s wall
trial-14b,f0fe479,mitosis_hdr,placement,-16.7,-32.4,14.6,,,66390,75352,31 s wall
trial-14b,f0fe479,mitosis_hdr,cts,16.3,0.0,6.0,,,65602,70683,27 s wall
trial-14b,f0fe479,mitosis_hdr,global route,16.3,0.0,8.5,18,,65587,,
trial-14b,f0fe479,mitosis_hdr,detailed route,32.3,0.0,8.3,,4,65587,70415,57 s wall
trial-14b,f0fe479,mitosis_hdr,eco,32.3,0.0,10.8,,,65604,70639,"56 s wall; ECO added 224, removed 0, resized 16, moved 0, nets rewired 512"
trial-14b,f0fe479,mitosis_hdr,final,31.1,0.0,10.9,,4,65604,70639,20 s wall
clean-i,fd0cbd7,sad_tile,synthesis,,,,,,2568.4,18962,4 s wall
clean-i,fd0cbd7,sad_tile,placement,27.3,0.0,15.8,,,2904,20613,7 s wall
clean-i,fd0cbd7,sad_tile,cts,10.0,0.0,6.2,,,3047,22126,6 s wall
clean-i,fd0cbd7,sad_tile,global route,5.2,0.0,9.1,1,,3054,,
clean-i,fd0cbd7,sad_tile,detailed route,10.2,0.0,7.6,,0,3054,22187,7 s wall
clean-i,fd0cbd7,sad_tile,eco,10.2,0.0,7.6,,,3054,22187,"2 s wall; ECO added 0, removed 0, resized 0, moved 0, nets rewired 0"
clean-i,fd0cbd7,sad_tile,final,10.1,0.0,7.7,,0,3054,22187,3 s wall
clean-i,fd0cbd7,mitosis_hdr,synthesis,,,,,,23757.8,46867,5 s wall
clean-i,fd0cbd7,mitosis_hdr,placement,-16.7,-32.4,14.6,,,66390,75352,30 s wall
clean-i,fd0cbd7,mitosis_hdr,cts,16.3,0.0,6.0,,,65602,70683,22 s wall
clean-i,fd0cbd7,mitosis_hdr,global route,16.3,0.0,8.5,18,,65587,,
clean-i,fd0cbd7,mitosis_hdr,detailed route,32.3,0.0,8.3,,4,65587,70415,44 s wall
clean-i,fd0cbd7,mitosis_hdr,eco,32.3,0.0,10.8,,,65604,70639,"35 s wall; ECO added 224, removed 0, resized 16, moved 0, nets rewired 512"
clean-i,fd0cbd7,mitosis_hdr,final,31.1,0.0,10.9,,4,65604,70639,13 s wall
clean-i,fd0cbd7,both,signoff,,,,,,,,"SIGNOFF PASS at sad_tile, SIGNOFF OPEN at mitosis_hdr (goals: own_logic_energy_pj 17.678, pending); tile setup +15.3 ps, hold +7.7 ps; top setup +43.2 ps, hold +10.8 ps, at 909 ps"
clean-i,fd0cbd7,both,own checks,,,,,,,,"16 of 17 pass, route-overflow OPEN (top 11 tracks over after repair, listed in tb/pending); make signoff 2322 s wall in all, beside a CI run of 767 s"
clean-j,b6eb732,sad_tile,synthesis,,,,,,2568.4,18962,4 s wall
clean-j,b6eb732,sad_tile,placement,27.3,0.0,15.8,,,2904,20613,7 s wall
clean-j,b6eb732,sad_tile,cts,10.0,0.0,6.2,,,3047,22126,6 s wall
clean-j,b6eb732,sad_tile,global route,5.2,0.0,9.1,1,,3054,,
clean-j,b6eb732,sad_tile,detailed route,10.2,0.0,7.6,,0,3054,22187,7 s wall
clean-j,b6eb732,sad_tile,eco,10.2,0.0,7.6,,,3054,22187,"2 s wall; ECO added 0, removed 0, resized 0, moved 0, nets rewired 0"
clean-j,b6eb732,sad_tile,final,10.1,0.0,7.7,,0,3054,22187,3 s wall
clean-j,b6eb732,mitosis_hdr,synthesis,,,,,,23757.8,46867,5 s wall
clean-j,b6eb732,mitosis_hdr,placement,-15.7,-47.8,16.1,,,66319,75829,54 s wall
clean-j,b6eb732,mitosis_hdr,cts,4.0,0.0,5.6,,,65738,72368,41 s wall
clean-j,b6eb732,mitosis_hdr,global route,19.1,0.0,7.5,8,,65777,,
clean-j,b6eb732,mitosis_hdr,detailed route,22.5,0.0,7.0,,0,65777,72429,124 s wall
clean-j,b6eb732,mitosis_hdr,eco,22.5,0.0,7.0,,,65777,72429,"13 s wall; ECO added 0, removed 0, resized 0, moved 0, nets rewired 0"
clean-j,b6eb732,mitosis_hdr,final,22.1,0.0,7.0,,0,65777,72429,12 s wall
clean-n,a3bb988,sad_tile,synthesis,,,,,,2568.4,18962,5 s wall
clean-n,a3bb988,sad_tile,placement,27.3,0.0,15.8,,,2904,20613,7 s wall
clean-n,a3bb988,sad_tile,cts,10.0,0.0,6.2,,,3047,22126,6 s wall
clean-n,a3bb988,sad_tile,global route,5.2,0.0,9.1,1,,3054,,
clean-n,a3bb988,sad_tile,detailed route,10.2,0.0,7.6,,0,3054,22187,7 s wall
clean-n,a3bb988,sad_tile,eco,10.2,0.0,7.6,,,3054,22187,"2 s wall; ECO added 0, removed 0, resized 0, moved 0, nets rewired 0"
clean-n,a3bb988,sad_tile,final,10.1,0.0,7.7,,0,3054,22187,3 s wall
clean-n,a3bb988,mitosis_hdr,synthesis,,,,,,23757.8,46867,6 s wall
clean-n,a3bb988,mitosis_hdr,placement,9.7,0.0,39.9,,,66509,71780,28 s wall
clean-n,a3bb988,mitosis_hdr,cts,7.5,0.0,5.9,,,65557,69400,19 s wall
clean-n,a3bb988,mitosis_hdr,global route,-1.1,-1.1,8.3,0,,65704,,
clean-n,a3bb988,mitosis_hdr,detailed route,2.7,0.0,7.7,,0,65704,70134,81 s wall
clean-n,a3bb988,mitosis_hdr,eco,2.7,0.0,7.7,,,65704,70134,"33 s wall; ECO added 0, removed 0, resized 0, moved 0, nets rewired 0"
clean-n,a3bb988,mitosis_hdr,final,2.7,0.0,7.8,,0,65704,70134,11 s wall
clean-p,e4260fe,sad_tile,synthesis,,,,,,2568.4,18962,6 s wall
clean-p,e4260fe,sad_tile,placement,27.3,0.0,15.8,,,2904,20613,10 s wall
clean-p,e4260fe,sad_tile,cts,10.0,0.0,6.2,,,3047,22126,8 s wall
clean-p,e4260fe,sad_tile,global route,5.2,0.0,9.1,1,,3054,,
clean-p,e4260fe,sad_tile,detailed route,10.2,0.0,7.6,,0,3054,22187,11 s wall
clean-p,e4260fe,sad_tile,eco,10.2,0.0,7.6,,,3054,22187,"3 s wall; ECO added 0, removed 0, resized 0, moved 0, nets rewired 0"
clean-p,e4260fe,sad_tile,final,10.1,0.0,7.7,,0,3054,22187,4 s wall
clean-p,e4260fe,mitosis_hdr,synthesis,,,,,,23757.8,46867,8 s wall
clean-p,e4260fe,mitosis_hdr,placement,9.7,0.0,39.9,,,66509,71780,28 s wall
clean-p,e4260fe,mitosis_hdr,cts,7.5,0.0,5.9,,,65557,69400,21 s wall
clean-p,e4260fe,mitosis_hdr,global route,-1.1,-1.1,8.3,0,,65704,,
clean-p,e4260fe,mitosis_hdr,detailed route,2.7,0.0,7.7,,0,65704,70134,96 s wall
clean-p,e4260fe,mitosis_hdr,eco,2.7,0.0,7.7,,,65704,70134,"44 s wall; ECO added 0, removed 0, resized 0, moved 0, nets rewired 0"
clean-p,e4260fe,mitosis_hdr,final,2.7,0.0,7.8,,0,65704,70134,11 s wall
t1,b05ca41,sad_tile,synthesis,,,,,,2568.4,18962,"6 s wall; trial: every clock net at twice the spacing, a change not committed"
t1,b05ca41,sad_tile,placement,27.3,0.0,15.8,,,2904,20613,"10 s wall; trial: every clock net at twice the spacing, a change not committed"
t1,b05ca41,sad_tile,cts,10.0,0.0,6.2,,,3047,22126,"8 s wall; trial: every clock net at twice the spacing, a change not committed"
t1,b05ca41,sad_tile,global route,6.3,0.0,7.7,5,,3058,,"trial: every clock net at twice the spacing, a change not committed"
t1,b05ca41,sad_tile,detailed route,12.5,0.0,5.3,,0,3058,22202,"9 s wall; trial: every clock net at twice the spacing, a change not committed"
t1,b05ca41,sad_tile,eco,12.5,0.0,8.9,,,3077,22416,"5 s wall; ECO added 214, removed 0, resized 91, moved 0, nets rewired 579; trial: every clock net at twice the spacing, a change not committed"
t1,b05ca41,sad_tile,final,12.4,0.0,8.9,,0,3077,22416,"4 s wall; trial: every clock net at twice the spacing, a change not committed"
t1,b05ca41,mitosis_hdr,synthesis,,,,,,23757.8,46867,"8 s wall; trial: every clock net at twice the spacing, a change not committed"
t1,b05ca41,mitosis_hdr,placement,21.7,0.0,39.9,,,66200,73312,"33 s wall; trial: every clock net at twice the spacing, a change not committed"
t1,b05ca41,mitosis_hdr,cts,8.4,0.0,6.2,,,66714,78728,"21 s wall; trial: every clock net at twice the spacing, a change not committed"
t1,b05ca41,mitosis_hdr,global route,21.8,0.0,7.0,4,,66806,,"trial: every clock net at twice the spacing, a change not committed"
t1,b05ca41,mitosis_hdr,detailed route,27.5,0.0,7.3,,0,66806,79734,"90 s wall; trial: every clock net at twice the spacing, a change not committed"
t1,b05ca41,mitosis_hdr,eco,27.5,0.0,7.3,,,66806,79734,"37 s wall; ECO added 0, removed 0, resized 0, moved 0, nets rewired 35; trial: every clock net at twice the spacing, a change not committed"
t1,b05ca41,mitosis_hdr,final,27.4,0.0,7.3,,0,66806,79734,"12 s wall; trial: every clock net at twice the spacing, a change not committed"
t2,879184d,sad_tile,synthesis,,,,,,2568.4,18962,"6 s wall; trial: every clock net at three times the spacing, a change not committed"
t2,879184d,sad_tile,placement,27.3,0.0,15.8,,,2904,20613,"10 s wall; trial: every clock net at three times the spacing, a change not committed"
t2,879184d,sad_tile,cts,10.0,0.0,6.2,,,3047,22126,"8 s wall; trial: every clock net at three times the spacing, a change not committed"
t2,879184d,sad_tile,global route,6.3,0.0,7.7,5,,3058,,"trial: every clock net at three times the spacing, a change not committed"
t2,879184d,sad_tile,detailed route,14.4,0.0,4.6,,0,3058,22202,"10 s wall; trial: every clock net at three times the spacing, a change not committed"
t2,879184d,sad_tile,eco,13.7,0.0,10.3,,,3077,22425,"5 s wall; ECO added 223, removed 0, resized 74, moved 0, nets rewired 564; trial: every clock net at three times the spacing, a change not committed"
t2,879184d,sad_tile,final,13.6,0.0,10.3,,0,3077,22425,"4 s wall; trial: every clock net at three times the spacing, a change not committed"
t2,879184d,mitosis_hdr,synthesis,,,,,,23757.8,46867,"8 s wall; trial: every clock net at three times the spacing, a change not committed"
t2,879184d,mitosis_hdr,placement,7.8,0.0,16.7,,,66241,74333,"38 s wall; trial: every clock net at three times the spacing, a change not committed"
t2,879184d,mitosis_hdr,cts,4.2,0.0,6.3,,,65841,73031,"29 s wall; trial: every clock net at three times the spacing, a change not committed"
t2,879184d,mitosis_hdr,global route,8.9,0.0,3.4,4,,66135,,"trial: every clock net at three times the spacing, a change not committed"
t2,879184d,mitosis_hdr,detailed route,6.7,0.0,1.8,,0,66135,74711,"125 s wall; trial: every clock net at three times the spacing, a change not committed"
t2,879184d,mitosis_hdr,eco,6.7,0.0,7.0,,,66135,74714,"47 s wall; ECO added 3, removed 0, resized 0, moved 0, nets rewired 33; trial: every clock net at three times the spacing, a change not committed"
t2,879184d,mitosis_hdr,final,6.3,0.0,7.1,,0,66135,74714,"13 s wall; trial: every clock net at three times the spacing, a change not committed"
t3,9853747,sad_tile,synthesis,,,,,,2568.4,18962,"6 s wall; trial: hold repaired against the crosstalk bound in the ECO stage, a change not committed"
t3,9853747,sad_tile,placement,27.3,0.0,15.8,,,2904,20613,"10 s wall; trial: hold repaired against the crosstalk bound in the ECO stage, a change not committed"
t3,9853747,sad_tile,cts,10.0,0.0,6.2,,,3047,22126,"8 s wall; trial: hold repaired against the crosstalk bound in the ECO stage, a change not committed"
t3,9853747,sad_tile,global route,5.2,0.0,9.1,1,,3054,,"trial: hold repaired against the crosstalk bound in the ECO stage, a change not committed"
t3,9853747,sad_tile,detailed route,10.2,0.0,7.6,,0,3054,22187,"11 s wall; trial: hold repaired against the crosstalk bound in the ECO stage, a change not committed"
t3,9853747,sad_tile,eco,9.9,0.0,12.4,,,3124,23021,"18 s wall; ECO added 834, removed 0, resized 53, moved 41, nets rewired 1605; trial: hold repaired against the crosstalk bound in the ECO stage, a change not committed"
t3,9853747,sad_tile,final,9.8,0.0,12.5,,0,3124,23021,"3 s wall; trial: hold repaired against the crosstalk bound in the ECO stage, a change not committed"
t3,9853747,mitosis_hdr,synthesis,,,,,,23757.8,46867,"8 s wall; trial: hold repaired against the crosstalk bound in the ECO stage, a change not committed"
t3,9853747,mitosis_hdr,placement,15.0,0.0,39.2,,,66225,73532,"25 s wall; trial: hold repaired against the crosstalk bound in the ECO stage, a change not committed"
t3,9853747,mitosis_hdr,cts,2.8,0.0,6.0,,,65427,67989,"19 s wall; trial: hold repaired against the crosstalk bound in the ECO stage, a change not committed"
t3,9853747,mitosis_hdr,global route,3.7,0.0,7.5,0,,65522,,"trial: hold repaired against the crosstalk bound in the ECO stage, a change not committed"
t3,9853747,mitosis_hdr,detailed route,22.4,0.0,7.7,,0,65522,68841,"78 s wall; trial: hold repaired against the crosstalk bound in the ECO stage, a change not committed"
t3,9853747,mitosis_hdr,eco,22.4,0.0,8.7,,,65787,72186,"147 s wall; ECO added 3345, removed 0, resized 216, moved 21, nets rewired 5979; trial: hold repaired against the crosstalk bound in the ECO stage, a change not committed"
t3,9853747,mitosis_hdr,final,22.0,0.0,8.7,,0,65787,72186,"11 s wall; trial: hold repaired against the crosstalk bound in the ECO stage, a change not committed"
clean-q,f881344,sad_tile,synthesis,,,,,,2568.4,18962,7 s wall
clean-q,f881344,sad_tile,placement,27.3,0.0,15.8,,,2904,20613,8 s wall
clean-q,f881344,sad_tile,cts,10.0,0.0,6.2,,,3047,22126,8 s wall
clean-q,f881344,sad_tile,global route,5.2,0.0,9.1,1,,3054,,
clean-q,f881344,sad_tile,detailed route,10.2,0.0,7.6,,0,3054,22187,9 s wall
clean-q,f881344,sad_tile,eco,10.2,0.0,7.6,,,3054,22187,"3 s wall; ECO added 0, removed 0, resized 0, moved 0, nets rewired 0"
clean-q,f881344,sad_tile,final,10.1,0.0,7.7,,0,3054,22187,4 s wall
clean-q,f881344,mitosis_hdr,synthesis,,,,,,23757.8,46867,8 s wall
clean-q,f881344,mitosis_hdr,placement,9.7,0.0,39.9,,,66509,71780,36 s wall
clean-q,f881344,mitosis_hdr,cts,7.5,0.0,5.9,,,65557,69400,28 s wall
clean-q,f881344,mitosis_hdr,global route,-1.1,-1.1,8.3,0,,65704,,
clean-q,f881344,mitosis_hdr,detailed route,2.7,0.0,7.7,,0,65704,70134,115 s wall
clean-q,f881344,mitosis_hdr,eco,2.7,0.0,7.7,,,65704,70134,"38 s wall; ECO added 0, removed 0, resized 0, moved 0, nets rewired 0"
clean-q,f881344,mitosis_hdr,final,2.7,0.0,7.8,,0,65704,70134,13 s wall
