run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
slice-place-hold32,daa2300,rop_slice,detailed placement,0.9,0,,,,4675
slice-grt-streets,04bb863,rop_slice,global route trial,,,,0,,
slice-place-hold48,9c2f4ca,rop_slice,detailed placement,-2.9,-7.6,,,,5179
top-place-30um,893f1dd,rop_top,detailed placement,-314.9,-783500,,,,
top-place-32um-6eda26d,3664561,rop_top,detailed placement,-19.9,-200,,,,
top-place-32um-42e7b42,ecf282c,rop_top,detailed placement,-142.9,-67700,,,,
top-place-32um-26f9bab,8932b2d,rop_top,detailed placement,-76.6,-310,,,,6820
top-place-32um-6d70395,d0d14d5,rop_top,detailed placement,-1.8,-12.8,,,,46803
slice-grt-adjust045,c7f1f29,rop_slice,global route trial,,,,932,,
slice-grt-2,c7f1f29,rop_slice,global route,30.0,0,7.9,0,,5521
slice-route-2,c7f1f29,rop_slice,final (extracted),19.3,0,4.8,0,0,5521
top-tree-2,bf818a1,rop_top,clock tree (no timing repair),-113.2,-25218,-86.4,,,
top-grt-2,3d48a98,rop_top,global route (no timing repair),-145.8,-60795,-94.6,0,,
slice-slvt-eco,e4bd4db,rop_slice,final after clock ECO (extracted),19.3,0,4.8,0,0,5521
top-place-43um,02be451,rop_top,detailed placement,-2.6,-2.8,,,,
top-tree-3,02be451,rop_top,clock tree and setup repair (slow corner),-38.1,-1008,-63.3,,,
top-grt-3,02be451,rop_top,global route with hold chains (stacked),-113.1,-10792,2.4,0,,
top-route-3,02be451,rop_top,detailed route (stopped after 2 passes),,,,,6451,
top-grt-4,4bfdccd,rop_top,global route with hold chains,-70.0,-10170,6.9,0,,
top-route-4,4bfdccd,rop_top,detailed route (stopped after 3 passes),,,,,5512,
top-grt-5,aebb872,rop_top,global route (M2 0.6 / M3 0.45),-69.1,-9211,3.8,0,,
top-route-5,aebb872,rop_top,detailed route (stopped after 2 passes),,,,,3493,
top-final-1,094c211,rop_top,"sign-off (extracted; 2,724 router violations)",-15.9,-34,-15.8,0,2724,6928
top-tree-4,ddd0013,rop_top,clock tree and setup repair (slow corner; leaf gates of 16 within 12 um),-53.9,-2917,-61.6,,,
top-grt-6,b3ebd81,rop_top,global route with hold chains (20 ps margin; FF hold 0.0),-86.5,-18887,1.4,0,,
top-route-6,b3ebd81,rop_top,detailed route (first of up to twelve passes),,,,,20775,
top-tree-5,b0e8d72,rop_top,clock tree and setup repair (slow corner; SLVT tree; padding removed),-31.0,-1168,-49.7,,,
top-grt-7,b0e8d72,rop_top,global route with hold chains (SLVT tree; FF hold 0.0),-85.3,-11426,7.7,0,,
top-route-7,b0e8d72,rop_top,detailed route (69 violations after 7 passes; stopped for memory in the 8th),,,,,69,
slice-pins-84nm,34c2e9f,rop_slice,sign-off of a scratch rebuild from the pins (SLVT setup swaps),15.8,0,6.4,0,0,3184
top-tree-6,eabfb9d,rop_top,clock tree and setup repair (slice pins 84 nm; arm-gate enables buffered first),-11.5,-86,-47.9,,,
top-grt-8,eabfb9d,rop_top,global route with hold chains (slice pins 84 nm),-46.6,-5650,9.1,0,,
top-route-8,eabfb9d,rop_top,detailed route (7 passes on 14 threads; 5 M2 spacings at flop pins),,,,,5,
top-eco-plan-8,eabfb9d,rop_top,fill-stage plan on extracted parasitics before 118 SLVT swaps (FF hold -10.6),-34.1,-727,-10.6,,,
top-final-8,67a0b35,rop_top,final report after the ECO's whole route (12 NDR spacings; FF hold -2.3),-3.0,-9,-2.3,,12,7046
top-eco-9,cfd30ad,rop_top,scratch ECO and final stage on the route of eabfb9d (FF hold +3.2; 745 chains),0.2,0,3.2,,6,
top-tree-10,904e9d4,rop_top,tree repair (SRAM clock level taken out; placement parasitics),-24.0,-544,,,,
top-grt-10,904e9d4,rop_top,global route with hold chains (1611 buffers),-58.5,-4342,1.8,0,,
top-route-10,904e9d4,rop_top,detailed route (7 passes on 14 threads; 9 M2 spacings and 1 M4 EOL),,,,,10,
top-eco-plan-10,904e9d4,rop_top,fill-stage plan on extracted parasitics before 395 SLVT swaps and 520 hold buffers,-38.1,-2174,-14.9,,,
top-final-10,904e9d4,rop_top,final report after the ECO's whole route (FF hold +2.7; TT +7.8),1.7,0,14.7,,0,7087
top-grt-11,a57093b,rop_top,global route with the H-tree alone on M6-M7 (no overflow),-56.2,-3633,0.0,0,,
top-route-11,a57093b,rop_top,detailed route (7 passes; one H-tree branch 5.8 um on M5; ECO stopped),,,,,2,
top-grt-12,5ec85fe,rop_top,global route with the tree cells clear of the M7 straps (no overflow),-55.9,-3339,0.0,0,,
top-route-12,5ec85fe,rop_top,detailed route (7 passes in 3673 s; H-tree on M6-M7),,,,,6,
top-eco-plan-12,5ec85fe,rop_top,fill-stage plan before 347 SLVT swaps and 768 hold buffers (ports 35 ps; slices 15 ps),-60.9,-1743,-8.7,,,
top-final-12,5ec85fe,rop_top,final report after the ECO's route of 5419 nets (FF hold +3.4; TT +10.2),5.3,0,19.1,,0,7090
top-eco-13,9f3115a,rop_top,fill stage with hold chains on other branches (347 SLVT swaps; 784 hold buffers on 780 pins; 7 route passes in 3915 s),5.1,0,-8.7,,4,
top-drc-repair-13,da09fb5,rop_top,repair of the 4 ECO markers on the filled database (stopped at DRT-1231 in its third pass; taken out),,,,,11644,
slice-release-14,51570dc,rop_slice,sign-off of a rebuild from an empty build folder (--record 28 checks; --release 29 checks),15.8,0,6.4,0,0,3184
top-grt-14,51570dc,rop_top,global route of the rebuild from an empty build folder (as top-grt-12; 1823 s),-55.9,-3339,0.0,0,,
top-route-14,51570dc,rop_top,detailed route of the rebuild from an empty build folder (as top-route-12; 9270 s on 14 threads),,,,,6,
top-eco-14,51570dc,rop_top,fill stage of the rebuild (hold ECO as top-eco-13; 8 route passes to 0 violations; 9956 s),5.1,0,-8.7,,0,
top-signoff-14,51570dc,rop_top,sign-off of the rebuild (--record; 28 passed; clocks failed: slew 61.0 ps at TT on 2 pins),4.9,0,3.3,,0,7091
top-flat-14,51570dc,both,flat timing of the rebuild (make check-flat-timing; func and scan at SS and FF pass),4.9,0,3.3,,,
slice-reload-pass,c9861e3,rop_slice,one router pass on the unchanged routed slice in a new session (runs/eco_route_reload.rst; 796 s on 8 threads against 842 s for the route stage first pass),,,,,262,
slice-release-15,c9861e3,rop_slice,sign-off of the rebuild on a new machine from an empty build folder (--record 28 checks; --release 29 checks; figures as slice-release-14),15.8,0,6.4,0,0,3184
top-grt-15,c9861e3,rop_top,global route of the rebuild on a new machine (as top-grt-14; 1826 s),-55.9,-3339,0.0,0,,
top-route-15,c9861e3,rop_top,detailed route of the rebuild on a new machine (as top-route-14 pass by pass; 7792 s on 14 threads),,,,,6,
top-eco-15,c9861e3,rop_top,fill stage of the rebuild with the clock slew buffer at the far pins (ECO route 0 markers after 11 passes; 7530 s on 14 threads),,,,,0,
top-signoff-15,c9861e3,rop_top,sign-off of the rebuild (--record; 28 passed; clocks failed: slew 61.6 ps at TT on u_clock_ctrl.spine_rst_q),5.3,0,3.1,,0,7091
top-flat-15,c9861e3,both,flat timing of the rebuild (make check-flat-timing; func and scan at SS and FF pass),5.3,0,3.1,,,
slice-release-16,f8bf0aa,rop_slice,release 1.0: sign-off of the rebuild on a new machine from an empty build folder (--record 28 checks; --release 29 checks; figures as slice-release-15),15.8,0,6.4,0,0,3184
top-grt-16,f8bf0aa,rop_top,global route of release 1.0 (as top-grt-15; 954 s),-55.9,-3339,0.0,0,,
top-route-16,f8bf0aa,rop_top,detailed route of release 1.0 (as top-route-15 pass by pass; 3509 s on 14 threads),,,,,6,
top-eco-16,f8bf0aa,rop_top,fill stage of release 1.0 with the clock slew buffer half way along the branch (ECO route 0 markers after 8 passes; 3805 s on 14 threads),,,,,0,
top-signoff-16,f8bf0aa,rop_top,release 1.0: sign-off (--record 29 checks PASS; --release 30 checks PASS; clock slew 53.8 ps at TT),4.4,0,3.3,,0,7091
top-flat-16,f8bf0aa,both,flat timing of release 1.0 (make check-flat-timing; func and scan at SS and FF pass),4.4,0,3.3,,,
slice-route-17,c3f9b05,rop_slice,detailed route of the unchanged slice on an Intel Xeon machine (as slice-release-16; 4686 s),,,,,0,
slice-signoff-17,23ddf1e,rop_slice,sign-off of the slice with the bench of the append order (28 checks PASS),15.8,0,6.4,,0,
top-place-73eac92,73eac92,rop_top,detailed placement with the append order and rst_n gating (worst: rst_n to retire3_ready through one shared gate),-126.3,-13486.2,,,,47559
top-place-7008230,7008230,rop_top,detailed placement with a gate of its own per output (worktree run; rst_n paths +11.2 ps),0.0,0.0,,,,47656
top-place-2032067,2032067,rop_top,detailed placement of the order records in generate loops (worst: rst_n to retire3_ready),-12.8,-155.1,,,,47687
top-grt-17,2032067,rop_top,global route with hold repair (1621 s; worst: spine reset tree to a clock gate enable; run stopped here),-86.3,-21844.8,1.9,0,,
top-grt-trial,2032067,rop_top,trial without reset on the order records (worktree; global route 32 min of overflow iterations; repair stopped with RSZ-3006 on gate_open),-278.1,-86505.7,,0,,
top-place-cce86e0,cce86e0,rop_top,placement and resize without the port gating's loadless gates (rst_n paths +12.8 ps),0.0,0.0,,,,47670
top-cts-cce86e0,cce86e0,rop_top,tree repair (worst: retire2_valid to the idle counter),-55.3,-2559.9,,,,47996
top-grt-cce86e0,cce86e0,rop_top,global route with hold repair (1796 s; worst: report count to the append tail in the overlap queue),-76.9,-11771.8,7.7,0,,48095
top-route-cce86e0,cce86e0,rop_top,detailed route (8593 s; seven passes; the last markers on leaf clock nets),,,,,10,
slice-signoff-18,bbe2d45,rop_slice,sign-off of the slice with the bench of the port coupling scenario (28 checks PASS; one core beside the top's ECO; 6360 s),15.8,0,6.4,,0,
top-fill-cce86e0,459aac7,rop_top,"fill stage: ECO of 1049 SLVT swaps and 775 hold buffers (10268 s; route clean in eight passes); final files: setup at SS, hold at FF",1.1,0.0,3.2,,0,48174
top-signoff-cce86e0,459aac7,rop_top,sign-off of the layout of cce86e0 (--record; 26 passed; failed: size 42284 logic cells against 42000; exceptions: the false path through the reset synchronizer matches no path; levels: the checkout's RTL changed during the run),1.1,0,3.2,,0,8057
top-place-4142c0e,4142c0e,rop_top,placement and resize (order records without their own slice's bits; 41750 synthesized cells besides buffers and ties),-11.6,-11.6,,,,47607
top-cts-4142c0e,4142c0e,rop_top,tree repair (worst: raster_valid to the idle counter),-78.0,-5169.0,,,,47926
top-grt-4142c0e,4142c0e,rop_top,global route with hold repair (2526 s; worst: a retire probe register to a fence entry's parked handle; rst_n to retire1_ready -4.7 ps),-79.7,-17663.2,1.8,0,,48058
top-route-4142c0e,e92151a,rop_top,detailed route of the top of 4142c0e (9552 s; 17 markers after seven passes; H-tree rule fails: four nets off M6 and M7 from the global route guides),,,,,17,
top-route2-4142c0e,d5f3bab,rop_top,detailed route of the top of 4142c0e with the H-tree guides rewritten (9570 s; 18 markers after seven passes; H-tree rule fails on one net: a 0.15 um M5 jog of the slice 2 drive net),,,,,18,
