run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,note
route-first,8de985d,place,-19.45,-343.15,,0,,106969,40600,netlist of 8f3cff0; ideal clocks; 434 gcell edges over adjusted capacity
route-first,8de985d,cts,23.06,0,8.00,,,110703,40960,estimated wires; 3190 hold cells
route-first,8de985d,grt,7.63,0,8.19,0,,114347,41173,global-route parasitics; 375 gcell edges over adjusted capacity; 6820 hold cells
route-first,8de985d,route,14.13,0,8.14,,0,114347,41173,extracted; func at SS and FF; 383144 fillers aside
route-second,a7f275c,place,28.62,0,,0,,105794,40899,netlist of 7d4ad6a; ideal clocks; 1906 port buffers; 379 gcell edges over adjusted capacity
route-second,a7f275c,cts,21.17,0,7.52,,,110074,41321,estimated wires; 3300 hold cells
route-second,a7f275c,grt,30.75,0,8.25,0,,113763,41579,global-route parasitics; 499 gcell edges over adjusted capacity; 6755 hold cells; port paths padded to 20 ps
route-second,a7f275c,route,33.66,0,7.87,,0,113763,41579,extracted; func at SS and FF; 393974 fillers aside
signoff-second,6dfc1a3,signoff,47.11,0,7.75,0,0,,58369,whole sign-off; all design checks pass; grid ir record rows stale; IR 1.79/1.38 %
route-third,c76dfaa,route,18.60,0,6.52,,0,122229,42235,netlist of c76dfaa (test-entry clears; test controller off the chains); 98922 synthesized cells; 8323 hold cells (5165 on scan links); die 280.26 x 210.87
signoff-third,b305e76,signoff,27.68,0,7.46,0,0,122229,42235,SIGNOFF PASS (28 checks); RTL c76dfaa; IR 1.92/1.35 %; 238.9 mW
eco1,18244c5,eco,27.67,0,7.46,0,0,122474,,"SIGNOFF PASS smse_eco1 (29 checks); 254 cells added, 9 removed, 0 moved"
eco2,f943eba,eco,27.67,0,7.46,0,0,122512,,"SIGNOFF PASS smse_eco2 (29 checks); 38 cells added, 0 moved, on ECO 1's database"
release-trial,5816ee2,signoff,27.68,0,7.46,0,0,122229,42235,signoff --release on the layout of RTL c76dfaa with the die-area goal in force: SIGNOFF PASS (29 checks); 64 min at -j 8
rebuild-die,8810708,route,17.05,0,7.49,,0,,,RTL b91fa6b (synchronized test entry and exit); die 278.910 x 209.790 um sized from the netlist instead of the frozen outline; rejected by the die-area goal
rebuild-outline,5bf6933,route,-5.47,-14.7,7.63,,0,124620,41598,die from flow/outline.toml (280.260 x 210.870 um); utilization 54.85 %; rst_core_n to tr_out_tvalid misses by 5.5 ps
rebuild-closure,6f91c6c,route,5.91,0,7.63,,0,124620,41598,closure stage: 5 threshold swaps on the routed layout; 6897 hold cells (4152 on scan links)
eco1-replay,fe07c2c,eco,5.91,0,7.63,,0,124870,,"ECO 1 on the rebuilt base: 256 cells added, 6 removed, 3 threshold swaps, 0 moved; equivalent to its RTL"
eco2-replay,fe07c2c,eco,5.87,0,7.63,,0,124947,,"ECO 2 on ECO 1: 77 cells added, 0 moved; equivalent to its RTL"
whole-first,34de844,signoff,14.51,0,6.11,0,0,124620,41598,make release from a clean clone (2 h 26 min): SIGNOFF FAIL smse 28 passed; only record failed (excepted_endpoints 2572 against 2592 recorded); IR 1.92/1.35 %; 236.6 mW; own checks all pass
whole-first-eco1,34de844,signoff,14.51,0,6.11,0,0,124870,,same run: SIGNOFF FAIL smse_eco1 29 passed; only record failed (same figure); 256 added 6 removed 3 resized 0 moved
whole-first-eco2,34de844,signoff,14.47,0,6.11,0,0,124947,,same run: SIGNOFF FAIL smse_eco2 29 passed; only record failed (same figure); 77 added 0 moved
release-1.0,1ebbd10,signoff,14.51,0,6.11,0,0,124620,41598,make release from a clean clone (2 h 34 min): SIGNOFF PASS smse with --release (29 passed); own checks 15 passed 0 failed; views of three revisions built; IR 1.92/1.35 %; 236.6 mW
release-1.0-eco1,1ebbd10,signoff,14.51,0,6.11,0,0,124870,,same run: SIGNOFF PASS smse_eco1 with --release (30 passed); 256 added 6 removed 3 resized 0 moved
release-1.0-eco2,1ebbd10,signoff,14.47,0,6.11,0,0,124947,,same run: SIGNOFF PASS smse_eco2 with --release (30 passed); 77 added 0 moved
hold-study-1.0,1ebbd10,route,,,,,,124620,41598,release 1.0 layout read again: 6897 hold cells (413.2 um2); 4152 on scan links; 9770 of 21306 scan links across two leaves (runs/hold-study.rst)
leaf-stitch-1,982ab8c+,route,17.57,0,7.62,0,0,,41424,working tree: chains by leaf without link buffers; flow timing on extracted wires; 3257 hold cells (345 scan); 25332 cells resized by the tree stage's repair
leaf-stitch-2,30db6fa,signoff,22.80,0,7.97,,,111184,,partial sign-off (size placement power slack electrical); link buffers over 30 um; 3298 hold cells (385 scan); 237.06 mW; 15311 SLVT cells
recovery-5ps,18e9406+,signoff,10.14,0,7.90,,,111184,,working tree: SLVT to LVT and LVT to RVT at 40 ps slack down to the 5 ps closure margin; 20497 swaps; 236.57 mW
recovery-two-step,18e9406+,signoff,10.16,0,7.90,,,111184,,working tree: as recovery-5ps with two steps at 80 ps; 19798 swaps; 236.58 mW
leaf-2opt,18e9406+,signoff,4.79,0,7.15,,,111309,,working tree: 2-opt within leaves; recovery as recovery-two-step; 3351 hold cells (355 scan); 236.34 mW; sign-off reads a path 10 ps below the flow
recovery-floor-15,18e9406+,signoff,4.70,0,7.04,,,111309,,working tree: recovery floor 15 ps or the slack before; 17332 swaps; 236.40 mW
slvt-to-lvt,e13c53b,signoff,22.54,0,7.33,,,111309,,partial sign-off: SLVT to LVT alone at 40 ps down to 15 ps; 8022 swaps; 3351 hold cells (355 scan); 236.44 mW
release-1.1,a2e8e8a,signoff,22.54,0,7.33,0,0,121231,41418,"make release from a clean clone (3 h 8 min): SIGNOFF PASS smse with --release (29 passed); own checks 15 passed 0 failed; views of three revisions built; 3351 hold cells (355 on scan links); IR 1.92/1.35 %; 236.4 mW"
release-1.1-eco1,a2e8e8a,signoff,21.48,0,7.32,0,0,,,"same run: SIGNOFF PASS smse_eco1 with --release (30 passed); 275 added 6 removed 0 resized 0 moved"
release-1.1-eco2,a2e8e8a,signoff,21.51,0,7.36,0,0,,,"same run: SIGNOFF PASS smse_eco2 with --release (30 passed); 81 added 0 moved"
eco3-first,working tree,eco3,-49.3,,63.9,,0,,,"first layout script: OR2 at rsp_data[9]'s data pin; 20 spares, 0 cells added; rsp_data[9] -49.3 ps at SS after extraction (setup and hold figures are of the ECO's own paths)"
eco3,270dbbe,eco3,48.5,0,71.0,,0,,,"metal-only: 20 spares, 23 cells rewired, 34 nets rerouted, 0 added/moved; bit 9 joins the read data at the commit island; figures of the ECO's own paths after extraction; flow func setup +9.3 ps hold +4.2 ps as ECO 2"
release-1.2-attempt,270dbbe,signoff,22.54,0,7.33,0,0,121231,,"make release from a clean clone, 05:40 to 07:10, stopped: SIGNOFF PASS smse with --release (29 passed), final DEF equal to release 1.1's; the ECO 1 level was killed for memory at 07:00 while a partial ECO 3 record run ran beside it; the ECO 3 level would have failed record (no smse_eco3 row in runs/signoff.csv at that commit)"
eco3-whole,0eb8259,signoff,19.58,0,7.20,0,0,,,"working build: signoff run smse_eco3 -j 12 --release (66 min): SIGNOFF PASS smse_eco3 (30 passed); 0 cells added/moved, base layers unchanged; 52 nets rerouted by sign-off's count; 236.49 mW; IR 1.92/1.35 %"
release-1.2,e693f52,signoff,22.54,0,7.33,0,0,121231,41418,"make release from a clean clone (3 h 57 min, nothing else running): SIGNOFF PASS smse with --release (29 passed); own checks 18 passed 0 failed; views of four revisions built; every stage DEF of the base as release 1.1's"
release-1.2-eco1,e693f52,signoff,21.48,0,7.32,0,0,,,"same run: SIGNOFF PASS smse_eco1 with --release (30 passed); 275 added 6 removed 0 resized 0 moved; final DEF as release 1.1's"
release-1.2-eco2,e693f52,signoff,21.51,0,7.36,0,0,,,"same run: SIGNOFF PASS smse_eco2 with --release (30 passed); 81 added 0 moved; final DEF as release 1.1's"
release-1.2-eco3,e693f52,signoff,19.58,0,7.20,0,0,,,"same run: SIGNOFF PASS smse_eco3 with --release (30 passed); metal only: 0 cells added, removed, resized or moved, 23 rewired, 34 nets rerouted (52 by sign-off), base layers unchanged; final DEF as the working build's (0de5d181)"
grade-report,2f4c1a0,eco3-at-833,-66.70,-78453.1,4.20,,,,,"report only: ECO 3's routed layout of release 1.2 timed with the grade's constraints (833 ps); tready -43.6, rst_core_n to tr_out_tvalid -48.5, check_ok -66.4, half round -60.9, Poly1305 -60.4 ps; 2261 endpoints under 0"
grade-first,4d87115,synth,,,,,,98576,37936,"first synthesis of the grade at 833 ps (13.6% SLVT, estimate 30 ps short), under the fit of 110000"
grade-first,4d87115,place,25.31,0,,,,,,"ideal clocks; every class above 0; 55.59% at start of placement"
grade-first,4be30f7,route,4.94,0,8.25,0,0,115675,17611,"flow's timing after the threshold swaps; power recovery needed the fan-in take-back of 4be30f7"
grade-first,4be30f7,signoff,21.05,0,7.62,0,0,115675,17611,"SIGNOFF FAIL smse_1200: 26 passed; power failed (workload at 0.909 ns), ir not run, record missing; Poly1305 held 7359 SLVT cells"
grade-poly-lvt,19b0fbb,route,-15.62,,8.15,0,,,,"trial: Poly1305 off SLVT with the base's margins; grt -20.93; all misses in Poly1305"
grade-poly-lvt2,19b0fbb,route,-16.13,-241.9,9.03,0,,,,"trial: margins 30 and 15 ps, units held in the first repair; placed +11.29, grt -25.55; 60 endpoints, all Poly1305"
grade-poly-lvt3,19b0fbb,route,-15.86,,,0,,,,"trial: as poly-lvt2 with a clock skew bound of 12 ps (not kept); register spread 37 ps against 53"
grade-final,70e8e5c,place,35.99,0,,,,,,"grade patch (Poly1305 in six 22-bit slices); ideal clocks; 52.23% at start of placement"
grade-final,70e8e5c,grt,4.80,0,,0,,,,"after repair on global routes"
grade-final,70e8e5c,route,5.33,0,8.97,0,0,108204,16705,"flow's timing; Poly1305 without SLVT; 5.19% SLVT; 3164 hold cells"
grade-final,70e8e5c,signoff,7.96,0,6.64,0,0,108204,16705,"signoff run --record (41 min, 27 GB): SIGNOFF PASS smse_1200 (28 passed); 259.3 mW; IR 2.10/1.48 %; figures written to runs/signoff.csv"
grade-final-release-bars,70e8e5c,signoff,7.96,0,6.64,0,0,108204,16705,"signoff run --release in the working build (37 min): SIGNOFF PASS smse_1200 (29 passed, record within tolerance); figures as the recorded run"
mend-first,9092310,route,9.97,0,8.95,0,0,,,"working build: first layout of the port-side timeout count, before the late bit that stays; closure's power recovery first stopped 0.22 ps short (clock-net take-back of bbd40bd)"
release-1.3-start1,c56d903,route,-7.05,,7.79,0,,,,"clean clone: routed base -7.05 ps before closure; the swap repair added a hold buffer that the final stage cannot place, and closure stopped (registers held and a 15 ps aim in f4b714a)"
release-1.3-start3,b7be856,signoff,,,,,,,,"clean clone: ECO 3's script stopped on the new ECO 2 (0157aa7); SIGNOFF FAIL smse with --release on crossings: rst_core_n reached the new gap count through tr_in_tready (7c2a825)"
release-1.3,7c2a825,route,15.75,0,7.95,0,0,113554,17429,"clean clone of 7c2a825: base flow, 8643 swaps after power recovery; final DEF ecc8df5e, as the working build's"
release-1.3,7c2a825,signoff,23.39,0,7.76,0,0,113554,17429,"SIGNOFF FAIL smse with --release: 27 passed, record failed on excepted_endpoints (2574, recorded 2572) alone; IR 1.93/1.35 %; 237.5 mW; 3254 hold cells"
release-1.3-eco1,7c2a825,route,15.45,0,7.95,0,0,,,"same build: ECO 1 on the new base, 278 added 6 removed 5 resized 0 moved; flow's timing"
release-1.3-eco2,7c2a825,route,15.43,0,7.95,0,0,,,"same build: ECO 2, 78 added 0 removed 3 resized 0 moved; flow's timing"
release-1.3-eco3,6a30450,route,15.59,0,7.95,0,0,,,"same build: ECO 3 in metal alone with the script of 6a30450, 23 rewired (17 config and 3 commit spares), 24 nets rerouted; equivalent to the patched RTL"
release-1.3-grade,7c2a825,route,6.53,0,10.52,0,0,109631,,"same build: grade flow, 4.68 % SLVT, none in Poly1305; 91548 synthesized cells; 2895 hold cells; flow's timing"
release-1.3-own,6a30450,own,,,,,,,,"same build: own checks and views 21 passed 0 failed (scan, reset, targets 22 of 22, disturbance, LEF, grade unit, targets, scan, reset, threshold mix, and their bad cases)"
release-1.3-rec,7c2a825,signoff,,,,,,,,"same build: sign-off --only exceptions --record on the base (excepted_endpoints 2574); whole run --record on ECO 1: 28 passed, frozen failed on the six removed gates' old names (534e9df)"
release-1.3,bcfce28,signoff,23.39,0,7.76,0,0,113554,17429,"same layout, 08:09 to 09:16: SIGNOFF PASS smse with --release (29 passed); IR 1.93/1.35 %; 237.5 mW; bench RTL simulation 35.8 s"
release-1.3-rec-eco3,bcfce28,signoff,,,,,,,,"same build: sign-off --only exceptions --record on ECO 3 (excepted_endpoints 2574)"
eco2-equiv-registers,4550acc,equiv,,,,,,,,"ECO 2's netlist of release 1.3 against its RTL synthesized keeping ECO 1's registers: EQUIVALENT (INCONCLUSIVE before, at 4 and 8 threads)"
release-1.3-eco3,9f765f0,signoff,23.37,0,7.09,0,0,,17469,"same layouts, 09:31 to 10:28: SIGNOFF PASS smse_eco3 with --release (30 passed); frozen 0 changes; 237.6 mW; IR 1.93/1.35 %"
release-1.3-rec-eco2,03b80a2,signoff,,,,,,,,"same layouts, 15:33 to 16:33: sign-off --record --only size,bench,frozen,placement,routing,power,slack,constrained,exceptions,goals on ECO 2 (10 passed; synth_cells 95376, eco_cells_added_or_moved 78, excepted_endpoints 2574)"
release-1.3-eco1-attempt,03b80a2,signoff,,,,,,,,"same layouts, 15:28 to 15:47: ECO 1 with --release stopped by the out-of-memory killer (a 13.2 GiB sign-off process) beside ECO 2's recording run with slack and power"
release-1.3-rec-grade,5f39ec5,signoff,,,,,,,,"same layouts, 16:39 to 18:18: sign-off --record --only size,bench,placement,routing,constrained,exceptions,goals on the grade (7 passed; synth_cells 91548, wire length 1.31679e6)"
release-1.3-eco1,5f39ec5,signoff,23.39,0,7.13,0,0,113826,17463,"same layouts, 16:39 to 17:26: SIGNOFF PASS smse_eco1 with --release (30 passed); frozen 278 added 6 removed 5 resized; 237.6 mW; IR 1.93/1.35 %; bench RTL simulation 42.4 s"
release-1.3-eco2,5f39ec5,signoff,23.39,0,7.84,0,0,113904,17469,"same layouts, 17:34 to 18:26: SIGNOFF PASS smse_eco2 with --release (30 passed); frozen 78 added 3 resized; 237.6 mW; IR 1.93/1.35 %; bench RTL simulation 36.0 s"
release-1.3-grade,416777b,signoff,15.33,0,8.25,0,0,109631,16916,"same layouts, 18:34 to 19:26: SIGNOFF PASS smse_1200 with --release (29 passed); 259.8 mW; IR 2.11/1.48 %; mutants 30 of 30, control 18 of 20"
