run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
first_placement,af786eb,3_3_place_gp,131.0,0,-14.1,0,,,35752,"ideal clocks; hold before repair, as reported at SS"
first_placement_cts1,af786eb,4_1_cts,20.2,0,7.3,,,,,"trial tree: 275 ps report_clock_skew, 4674 hold buffers"
first_route,b3e5713,3_5_place_dp,91.8,0,-13.7,,,7793.8,39217,"ideal clocks; hold before repair, worst corner; 9.5 min from clean"
first_route,b3e5713,4_cts,58.0,0,8.6,,,8344.4,44706,"after repair: 4241 hold buffers, none on a macro; register spread 86 ps at SS"
first_route,b3e5713,5_1_grt,9.9,0,9.7,0,,8358.5,44899,"23.2% of routing resources used; 193 more hold buffers"
first_route,b3e5713,6_final,15.2,0,-0.02,0,0,8358.5,44899,"flow's extraction; 6030 repair buffers; 58 min detailed route, 79 min from clean"
first_route,b3e5713,signoff,15.7,0,2.4,0,0,8358.5,44899,"SIGNOFF FAIL: ir 5.93%, clock slew 152 ps at TT, SE slew 0.326 ns, structure, crossings, record"
second_route,85ff90b,3_5_place_dp,95.4,0,-14.2,,,7793.9,39213,"ideal clocks; hold before repair, worst corner; macro grid drop 15.5 mV VDD at placement"
second_route,85ff90b,4_cts,55.3,0,9.1,,,8376.4,45098,"after repair: 4608 hold buffers, none on a macro; 16 leaves split; worst clock pin 50 ps at TT estimated"
second_route,85ff90b,5_1_grt,7.4,0,9.1,0,,8388.6,45261,"23.75% of routing resources used; 162 more hold buffers"
second_route,85ff90b,6_final,38.8,0,-0.34,0,0,8388.6,45261,"flow's extraction; 6363 repair buffers; 69 min detailed route, 93 min from clean"
second_route,85ff90b,signoff,38.8,0,-0.39,0,0,8388.6,45261,"SIGNOFF FAIL: ir 2.22%, clock slew 51.9 ps and SE slew pass; hold -0.39 ps at FF on 2 endpoints; stale pending rows and record"
second_route_eco,85ff90b,signoff,38.8,0,0.58,0,0,8388.6,45261,"two capture leaves from BUFx12 LVT to SLVT on the routed database, no reroute; every check item passes, only the pending hold rows fail"
hold_eco,a7ba6ec,6_final,38.8,0,-0.39,0,0,8388.6,45261,"release clone, routed database identical to the second pass (same router counts)"
hold_eco,47960e9,eco,38.4,0,1.13,0,0,8388.6,45261,"9 clock leaf buffers LVT to SLVT in place, no reroute; both modes both corners met"
hold_eco,47960e9,signoff,38.4,0,1.13,0,0,8388.6,45261,"SIGNOFF PASS from make signoff in a clean clone; lock N/A there, LOCK PASS in the working tree"
scan_order,13a0040,4_cts,63.5,0,9.25,,,8035,43066,"scan order by clock leaf and clock trim: 2586 hold buffers after the tree (4608 before), register spread 58 ps at SS"
scan_order,13a0040,5_1_grt,,0,,0,,,,"24.09% of routing resources used; 114 more hold buffers"
scan_order,5bb44ec,eco,26.7,0,2.45,0,0,8236.6,40917,"one clock leaf buffer swapped by the ECO"
scan_order,5bb44ec,signoff,26.7,0,2.45,0,0,8236.6,40917,"SIGNOFF PASS from make signoff --record in a clean clone; 2700 hold buffers in the final database"
release_1_0,fe75ab4,signoff,26.7,0,2.45,0,0,8236.6,40917,"signoff run --release on the scan_order build: SIGNOFF PASS, 30 passed, lock and record included"
parent_timing,69e57dc,parent,21.5,0,3.76,,,,,"flat timing in a parent stand-in on the release 1.0 build (BUFx12 core leaf): hold at FF inside the unit +3.76 ps against +2.45 ps alone; setup is the worst port path"
release_1_0_1,604434b,signoff,26.7,0,2.45,0,0,8236.6,40917,"make signoff in a clean clone: SIGNOFF PASS, 29 passed; figures as release 1.0; views check and parent timing pass"
release_1_0_1,68ca60e,signoff,26.7,0,2.45,0,0,8236.6,40917,"signoff run --release on that build: SIGNOFF PASS, 30 passed, lock and record included"
eco1,4da43eb,6_final,24.94,0,3.23,,11,,,"revision 2 ECO on the 1.0.1 layout; sign-off FAIL on routing and lvs (8 shorts and 3 corner spacing on M2 left by the ECO routing), rebuilt and record; 26 passed"
eco1_spread,fb97f90,signoff,23.33,0,3.57,,0,,41036,"revision 2 ECO with the spread placement, make signoff --record: SIGNOFF PASS for mirissa_oqu and mirissa_oqu_eco1, 29 passed each"
compact_first_placement,abe853d,3_3_place_gp,126.5,0,,0,,,,"compact outline, density 0.72: cells fill 66.6% of the rows entering placement; channel row fill 64.4, 57.5, 64.0%"
compact_route,abe853d,5_1_grt,13.86,0,,0,,,,"27.5% of routing resources used (M2 46.8%)"
compact_route,8149c91,eco,15.79,0,3.98,0,0,,,"hold ECO at a 4 ps margin: 9 swaps; detailed route 12 passes, 3.3 h"
compact_route,999a50c,signoff,15.80,0,3.98,0,0,,,"SIGNOFF FAIL: drop on VDD 3.34%, clock-pin slew at TT 89.4 ps, data slew 0.3233 ns"
compact_second_run,243920c,5_1_grt,12.18,0,,0,,,,"M9 offset 2.7, leaf pull (5 buffers moved), fanout at most 48; 27.89% used"
compact_second_run,9453ab6,eco,9.94,0,4.53,0,0,,41555,"detailed route 17 passes, 1.7 h; ECO shift pass at 6 ps: 6 swaps, shift hold at FF +4.58 ps"
compact_second_run,6c6af53,signoff,9.95,0,4.53,0,0,8212.3,41555,"every check passes but three stale pending rows; drop 2.77%, clock-pin slew 37.6 ps, data slew 0.2744 ns"
release_1_2,0b84da2,signoff,9.95,0,4.53,0,0,8212.3,41555,"make signoff in a fresh clone, 9450 s: SIGNOFF PASS for mirissa_oqu (29), mirissa_oqu_eco1 (30) and mirissa_oqu_compact (28, recording)"
release_1_2,7184df5,signoff,9.95,0,4.53,0,0,8212.3,41555,"signoff run --release of mirissa_oqu_compact on that build: SIGNOFF PASS, 30 passed, lock and record included"
