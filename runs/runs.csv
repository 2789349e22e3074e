run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
bank_place,7669ac2,dht_bank,detailed placement,77.3,0,,,,8780,ideal clock; 24903 cells; utilization 55.4%
bank_groute_trial,7669ac2,dht_bank,global route (trial),-344,,,16041,,8780,overflow after 10 rounds; not converged
bank_cts_trial,earlier netlist,dht_bank,clock tree (trial),,,-188,,,,5686 hold violations before repair; RSZ-0060 at 5888 buffers
engine_place_A,scratch,dht_engine,detailed placement,-275,,,,,,stock settings on a partition stub
engine_place_B,scratch,dht_engine,detailed placement,98.6,0,,,,,no adder map; LVT beside RVT
engine_place_D,scratch,dht_engine,detailed placement,111.9,0,20.8,,,,4-entry partition abstract; scan enable static in the flow
engine_place_E,7669ac2,dht_engine,detailed placement,113.3,0,,,,3974,3-entry partition abstract; 24752 cells
bank_congestion_P0,7669ac2,dht_bank,global route (copy),-344,,,16041,,,committed flow reproduced
bank_congestion_V1,7669ac2 + change,dht_bank,global route (copy),-85,-1289,,3891,,,pairs by bucket half; pin order; region; cells moved off the SRAM row
bank_congestion_V2,7669ac2 + change,dht_bank,global route (copy),-98,-9982,,2651,,,V1 and a 12 um halo east of the SRAMs; WNS at placement -0.8 ps
bank_outline_B,7669ac2 + change,dht_bank,global route (copy),,,,1448,,9678,138.024 um outline; 14.4 um channels; SRAM clocks off the macro tree; -100 ps input minimum; 4987 hold endpoints before repair
bank_outline_D,7669ac2 + change,dht_bank,global route (copy),,,,862,,9669,142.008 um outline; 16.8 um channels; repair buffers legalized behind the SRAMs; stage stopped in legalization (DPL-0036)
bank_outline_A,7669ac2 + change,dht_bank,clock tree (copy),,,-30.8,,,9649,132.024 um outline; 6392 hold buffers (14% of cell area) at -100 ps input minimum; global route stopped unfinished
bank_route_E,c562ff5,dht_bank,global route,-140,-4968,-43.6,553,,9862,138.024 um outline; 2968 hold buffers; 510 overflows over the east SRAM of pair 2
bank_route_F,5310e7e,dht_bank,global route,-145,-24722,-13.7,3,,9844,write data drivers to the band; SRAM clocks at the register median; 2784 hold buffers
bank_route_G,2b9c3c7,dht_bank,global route,-34.2,-135.0,-4.8,0,,9847,repair on global route parasitics at the tree stage; SLVT 127 cells (0.43%); 2624 hold buffers (6.4% of cell area)
bank_route_G_drt,2b9c3c7,dht_bank,detailed route (stopped),,,,,1226,9847,64 rounds allowed; stopped after round 8 with the count stalled at the pool pins
bank_route_G5,73e63d1,dht_bank,final,-89.1,-4897,-15.2,0,1416,9847,detailed route ended after round 5; flow's final report with its own SPEF
engine_route_A,d11318e,dht_engine,global route (stopped),,,,0,,86094,partition views from bank_route_G global route; tap spread 0.7 ps; insertion 502.8 ps; skew 75.0 ps at the tree stage; stopped in legalization (DPL-0036)
bank_signoff_G5,73e63d1,dht_bank,sign-off,-89.1,-4978,-13.0,,201,9847,signoff run FAIL (20 passed); 131 LVS shorts; 2 untapped wells; VSS drop 0.553%; 167 slew pins at SS
bank_route_H,d317a84,dht_bank,global route,8.4,0,-4.4,0,,9914,east pins on every second M4 track; 31523 instances; utilization 53.6%; hold buffers 7.55% of cell area; SLVT 138 (0.46%)
bank_route_H_drt,d317a84,dht_bank,detailed route,,,,,54,9914,15 rounds in 100 min; all 54 at x 130-135 um y 35-65 um beside the pool response pins
bank_eco_H,5c7f634,dht_bank,ECO (stopped),5.3,,,,,9914,extracted: setup -84.7 ps hold -5.3 ps 23 slew pins; repaired to +5.3 ps before its full route; stopped in round 2 of that route
bank_route_H_final,d317a84,dht_bank,final (by hand without ECO),-84.7,-4572,-2.6,0,54,9914,flow's final report; do-5_3_fillcell to do-gds and the three views run by hand from the detailed route
bank_signoff_H,5cafc10,dht_bank,sign-off,-84.7,-4506,-8.9,,2,9914,signoff run FAIL (20 passed); placement and IR pass once their pending rows go; 9 LVS shorts; 23 slew pins at SS; 2 DRC errors in 40 of 196 windows
bank_route_H2,420d624,dht_bank,global route,-4.3,-4.6,-4.9,0,,,pin strip at 60% density; strip cells at 18-46% of the rows after placement; detailed route stopped in round 0
engine_route_B,d317a84,dht_engine,global route,7.1,,4.8,0,,86407,views of bank_route_G5 (pins on every track); global route 45 min; legalization passed (largest move 80.5 um)
engine_route_C,5c7f634,dht_engine,global route,3.1,,10.0,0,,86333,views of bank_route_H global route; global route 20 min; tap spread 0.7 ps; insertion 501.4 ps; skew 79.9 ps at the tree stage
engine_route_C_drt,c8a885c,dht_engine,detailed route,,,,,3,86333,64 rounds in 116 min; the 3 are M7 rectangles-only at the clock pin
engine_route_C_final,191890b,dht_engine,final,17.2,0,-8.4,,,86333,flow's final report; 418 slew violations; partition GDS of bank_route_H
flat_timing_C,5cafc10,both,flat timing,-303.6,,-0.8,,,,make own-checks; pool response paths from the top -272.9 to -303.6 ps; inside each partition -84.7 ps; tap spread 1.4 ps; insertion 568.7 ps; skew 93.6 ps
bank_route_H2_drt,4c5d093,dht_bank,detailed route,,,,,0,9903.5,pin strip; 0 violations in round 13 (70 min); stage ECO after it: setup -69.3 to -8.6 ps and 0 violations in 8 rounds (36 min) but in-session extraction dropped the router's patches; ECO database set aside
bank_route_H2_eco_final,0c97780,dht_bank,final of the ECO database,-8.6,-18.0,-2.9,0,,,flow's final report; set aside because the ECO's in-session extraction dropped the router's patches
bank_route_H2_final,1b373f8,dht_bank,final (by hand from the route before the ECO),-69.3,-2971.9,-4.1,0,0,9903.5,flow's final report (one SPEF for both corners); 21 slew violations; the database that sign-off judged
bank_signoff_H2,2124a00,dht_bank,sign-off,-69.3,,1.5,,0,,signoff run FAIL (21 passed); routing, DRC (40 of 196 windows) and LVS clean; IR 0.217%; 21 slew pins at SS; one clock pin at 120.2 ps slew at TT
engine_route_D,fcae006,dht_engine,global route,6.4,0,10.2,0,,,views of bank_route_H2 global route (same LEF as the routed partition); tap cell TAPCELL_ASAP7_75t_L; M8/M9 at 21.6 um; global route 34 min
engine_route_D_drt,0c97780,dht_engine,detailed route,24.6,0,-2.7,,0,86259.5,0 violations in round 8 (98 min); stage ECO stopped for the patch problem; final stage by hand from the route before the ECO
engine_signoff_D,2124a00,dht_engine,sign-off,,,-1.3,,,,see runs/engine_route.rst section 10; LVS clean; macros pass; IR 3.296% VSS with the partitions counted; 38 slew pins at SS
flat_timing_D,1b373f8,both,flat timing,-525.6,,1.5,,,,make own-checks; pool response paths -327.7 to -525.6 ps; inside each partition -69.3 ps; tap spread 1.2 ps; insertion 538.9 ps; skew 137.0 ps
bank_route_H3,888d14b,dht_bank,detailed route,4.6,0,6.2,,0,,route stage from H2's global route with two ECO rounds and the clock pin buffer (flow's own extraction); 1 h 57 min; 5 slew and 1 capacitance violators
bank_late_eco_H3,af2879b,dht_bank,ECO in a new session,-41.2,-47.3,5.7,,0,,third ECO round in a new session made setup slew and capacitance worse (82 slew and 20 capacitance violators); taken out
bank_signoff_H3,ca6d733,dht_bank,sign-off,-5.1,,6.2,,0,,signoff run FAIL (24 passed); clocks now pass (42.5 ps); routing DRC LVS clean; IR 0.212%; 5 slew and 1 capacitance pins
engine_route_E,b4725fd,dht_engine,global route,1.1,0,6.1,0,,,views of bank_route_H2 final stage; uniform grid (M6 5.4 um M7 M8 7.2 um M9 5.4 um); trunk split; skew across levels 92.2 ps at CTS (placement parasitics)
bank_route_I,f9c77ba,dht_bank,detailed route,15.2,0,5.9,,12,,whole partition again on a new machine at 14 threads; three ECO rounds with margins 10% 10% 15 ps 5 ps; first route 0 violations in round 13; the ECO's routes stopped at 5 9 and 12 violations at one SRAM corner; 0 slew and 0 capacitance violators (flow's own extraction); route stage 1 h 30 min
bank_signoff_I,f9c77ba,dht_bank,sign-off,5.6,,5.9,,0,,signoff run FAIL (23 passed): slack and electrical pass (pending rows left over); routing 3 violations and LVS 2 shorts at the SRAM corner; IR 0.212%; clock slew 42.6 ps
bank_fix_I,18f89f0,dht_bank,route fix,,,,,0,,fix stage: 188 nets routed again at 4 threads; 12 violations to 0 in round 12; 37 min
bank_signoff_I2,18f89f0,dht_bank,sign-off,6.9,,5.0,,0,,signoff run FAIL (25 passed): routing and LVS pass; slack and electrical fail only on their pending rows (removed); IR 0.212%; clock slew 42.6 ps
engine_route_F,f9c77ba,dht_engine,global route,2.8,0,,0,,,top again on a new machine at 14 threads on bank_route_I's views before its fix stage; trunk split moved 1 register (SRAM leaves left alone); skew across levels 85.3 ps at CTS (placement parasitics); global route 36 min without overflow
bank_signoff_I3,18f89f0,dht_bank,sign-off,6.9,,5.0,,0,,signoff run PASS (27 passed) after the slack and electrical pending rows were removed; routing DRC LVS IR clocks slack electrical all pass
engine_route_F,d8c9006,dht_engine,detailed route and final,9.6,0,,0,0,,route stage 1 h 37 min: first route 0 violations in round 5; ECO setup -34.6 to +9.3 ps and slew violators 55 to 10 in three rounds; fix stage found nothing; final stage (outside make) merged the fixed partition GDS; skew across levels 92.3 ps at SS
engine_signoff_F,d8c9006,dht_engine,sign-off (partial),13.3,,5.9,,,,signoff run --only (no drc ir power or function checks): SIGNOFF FAIL 16 passed; slack clocks lvs routing macros pass; levels fails only on its pending row (removed); electrical 10 slew pins at SS (worst 339.3 ps); clock slew 50.5 ps
flat_timing_F,d8c9006,both,flat timing,-530.6,,-0.8,,,,make own-checks on F with bank_route_I; pool response paths -394.7 to -530.6 ps; scan_in[4] -59.0 ps; inside partitions +20.5 ps; FF hold -0.8 ps on rsp_data into collect; tap spread 0.1 ps; insertion 547.7 ps; skew 91.8 ps
engine_route_G,a08134f,dht_engine,global route,-31.3,,,0,,,partition views with 320 ps input slew limit; timing-driven placement kept 2794 buffers in 1038 nets; global route 1 h 56 min (F 40 min) without overflow; WNS on two partitions' scan_in only (slow view setup 233.9 ps)
bank_signoff_I4,a08134f,dht_bank,sign-off,6.9,,5.0,,0,,fix stage run again (same 188 nets to 0 in round 12) and final; signoff run PASS 27 passed
engine_route_G,a08134f,dht_engine,detailed route and final,-80.7,-317.4,10.0,0,0,,first route 0 violations in round 8; ECO setup -40.1 to -241.6 to -194.7 to -80.7 ps; slew violators 15 to 134 to 24 to 2; worst paths through HB1xp67 delay cells that repair_design placed as wire repeaters; fix stage found nothing; final under make; skew across levels 92.9 ps at SS
engine_signoff_G,a08134f,dht_engine,sign-off (partial),-80.7,-317.2,9.8,,,,signoff run --only (no drc ir power antenna or function checks): SIGNOFF FAIL 16 passed; slack fails (5 endpoints on pool response paths); electrical 2 slew pins at SS (worst 427.3 ps on an HB1xp67 repeater net); clocks lvs routing levels pass
flat_timing_G,a08134f,both,flat timing,-61.3,,7.4,,,,make own-checks on G with bank_route_I; only two pool response paths fail (-61.3 and -43.1 ps) through an HB1xp67 repeater; scan inputs +9.9 ps; FF hold partition to top +7.4 ps; tap spread 8.8 ps; insertion 544.4 ps; skew 91.9 ps
bank_route_J,4861002,dht_bank,detailed route and final,8.7,0,5.5,,0,,route ECO with HB delay cells barred outside hold repair; 2 rounds (I: 3); slew violators 21 to 0 to 0; routes after both rounds 0 violations so the fix stage kept the route stage's database; 0 HB repeaters (I: 5); route stage 58 min (I: 1 h 30 min plus 37 min fix)
bank_signoff_J,4861002,dht_bank,sign-off,5.8,,5.5,,0,,signoff run -j 3 --record: SIGNOFF PASS 27 passed; skew 75.4 ps; IR 0.212%; 25.46 mW
engine_route_H,6928340,dht_engine,global route,-4.7,-4.7,8.0,0,,,views of bank_route_J; HB delay cells barred outside hold repair; no tree-builder rule on gated-clock roots (-apply_ndr none); global route stage 18 min 44 s (G 1 h 56 min) with 17 extra rounds (G 143); 59 slew pins worst by 1.3 ps; own script on the database -15.9 ps on pool response inputs and scan inputs +2.1 ps; route stage stopped with the session
engine_route_H,7abef87,dht_engine,detailed route (stopped),-54.2,-329.9,9.6,0,,,views of bank_route_J; first route 0 violations in 13 min; ECO setup -79.4 to -73.3 to -54.2 ps on pool response inputs; stopped in round 3 for the partition input budget; no final database
bank_route_K,3eae1c7,dht_bank,detailed route and fix stage,14.9,0,5.4,0,86,,partition input minimum +30 ps (commit 7eacf6f); tree stage 1142 hold buffers; ECO setup -79.4 to -13.5 to +10.6 to +14.9 ps; routes after the rounds 94 185 263 violations at one SRAM corner; fix stage stopped twice on DRT-1231; third try routed 2194 nets again and left 86 violations at the lower left corner of g_subbank[1] u_sram_low
bank_route_L,dc04985,dht_bank,detailed route (stopped),-140.5,-21924.9,-15.8,0,,,rows cut 12 deep below each channel mouth; global route setup -28.1 ps hold -14.2 ps (K +14.5 / +0.05); first route clean; ECO before -140.5 ps; route after round 1 had 450 violations at iteration 9 below the cut; stopped in round 1 and reverted (fdb0829)
bank_route_K5,e2bc41b,dht_bank,fix stage and final (reverted),-510.1,-18140,,,19,,fix stage moved 123 cells within 1.5 um of the 263 violations; 19 M4 shorts left over two SRAMs; incremental global route congested; 86 nets detoured more than 100 um (K: 3); sign-off stopped after timing: setup -510.1 ps at SS on SRAM write data; 270 slew pins; 1 LVS short; reverted in e2b3515
bank_signoff_K,3eae1c7,dht_bank,sign-off,6.2,,7.4,,86,,signoff run -j 2 --record: SIGNOFF FAIL 24 passed; routing 86 violations, drc 4 errors and lvs 9 shorts all at the lower left corner of g_subbank[1] u_sram_low; slack electrical power ir gatesim mutants pass
bank_wholeroute_K,3eae1c7,dht_bank,detailed route (scratch),-18.1,,-7.9,0,0,,scratch: every wire of K's route stage database removed and routed again (global route then 15 DRT iterations at 8 threads): 0 violations after 9; scratch register-to-register timing setup -18.1 ps (K round 3 same script +18.4) hold -7.9 ps (+3.9)
engine_route_I,3eae1c7,dht_engine,detailed route and final,10.5,0,10.0,0,0,,views of bank_route_K (+30 ps partition input minimum); first route 0 violations after 8 iterations; ECO setup -40.1 to -3.8 to +10.5 to +10.5 ps; slew violators 27 to 13 to 6 to 6; each round's route 0 violations; fix stage kept the route stage's database; synthesis to final 00:51 to 02:22 UTC
engine_signoff_I,3eae1c7,dht_engine,sign-off (partial),10.5,,10.0,,,,signoff run -j 14 --out build/signoff/dht_engine_I --only (F's list; no drc ir power antenna or function checks): SIGNOFF FAIL 15 passed; slack meets at every corner and mode (fails only on the stale pending row, removed); electrical 6 slew pins at SS (worst 570.4 ps); levels fails on the partition's SIGNOFF FAIL; clocks lvs routing pass; skew 65.5 ps; clock slew 53.3 ps
engine_signoff_I2,3eae1c7,dht_engine,sign-off (partial),,,,,0,,signoff run -j 14 --out build/signoff/dht_engine_I2 --only drc ir power antenna: drc pass (0 errors in 231 of 1155 windows); ir 1.036%; power 130.6 mW; antenna not applicable
engine_signoff_I3,3eae1c7,dht_engine,sign-off (partial),,,,,,,signoff run -j 14 --out build/signoff/dht_engine_I3 --only bench coverage mutants gatesim equiv rtl crossings: 7 of 7 groups pass
bank_route_M,cfbd9c4,dht_bank,fix stage (whole route) and final,18.8,0,4.6,0,0,4086.1,K's route stage database routed whole at 8 threads (16937 to 0 violations in 9 iterations); then on the extraction repair_design 31 buffers; 6 VT swaps; 2 hold buffers; touched nets routed again (3337 to 0 in 9); flow setup +18.8 ps hold +4.6 ps; 03:29 to 04:25 UTC
bank_signoff_M,d8ec366,dht_bank,sign-off,18.8,,5.2,,0,4086.1,signoff run -j 2 --record at d8ec366 (flow inputs of cfbd9c4): every check passed; fails only on the 3 stale pending rows (routing drc lvs); rows removed in c0b61cf and the sign-off run again; skew 69.1 ps; IR 0.218%
bank_signoff_M2,c0b61cf,dht_bank,sign-off,18.8,,5.2,,0,4086.1,signoff run -j 2 --record after the stale rows went: SIGNOFF PASS 27 passed; skew 69.1 ps; clock slew 39.5 ps; IR 0.218%; DRC on 40 of 196 windows; 04:54 to 05:29 UTC
engine_route_J,41dbc49,dht_engine,detailed route and final,12.9,0,9.3,0,0,4693.5,views of bank_route_M; 25 ps level lead (top 33.9 ps ahead before balance; no buffer); first route 0 violations after 8 iterations; ECO one round: setup -70.8 to +12.9 ps; slew violators 31 to 0; 6 nets split; route after the round 0 violations; fix stage kept the route database; 04:29 to 05:35 UTC
engine_signoff_J,3612617,dht_engine,sign-off,10.6,,9.3,,0,4693.5,signoff run -j 14 --record at 3612617: every check passed; fails only on the stale rows electrical and levels (removed in 3a10b31); worst slew 312.9 ps; skew 59.7 ps; IR 1.072%; power 130.2 mW; 05:35 to 05:52 UTC
own_checks_J,3a10b31,both,own checks,2.7,,5.2,,,,make own-checks on the sign-offs of J and M: 0 of 3 failed; flat timing pass (inputs setup +2.7 ps on rst_n; from_top +52.1 ps; worst hold 5.2 ps at FF inside a partition); clock targets pass (skew 85.2 ps; tap spread 5.3 ps; insertion 530.5 ps); cell shares pass (hold buffers 3.35/4.26/3.56%)
scan_shift_J,28b4175,both,scan shift (routed),,,,,,,make scan-shift on the final databases of J and M (CHECK_BUILD=build/checks_routed): 4 of 4 partition chains and 20 of 20 top chains traced and shifted; SCAN-SHIFT PASS; 06:43 to 06:53 UTC
release_probe_1,28b4175,dht_bank,synthesis to fix stage (clean clone),18.8,0,4.6,0,0,,fresh clone; make bank-route then make bank-fix; netlist placement and global route databases identical to K; route stage figures and router report identical (263 violations); fix stage repeated M count for count (setup +18.8 ps hold +4.6 ps; no violation); stopped before final; 06:45 to 09:02 UTC
release_1,550e483,both,make signoff (clean clone),10.6,0,5.2,0,0,,fresh clone; make signoff 09:21:36 to 13:52:25 UTC; 0 of 5 steps failed; SIGNOFF PASS dht_bank (27) and dht_engine (29); own checks 0 of 3 failed; netlists DEF SPEF views and every sign-off figure identical to M and J
bank_route_M_rebuild,00cb358,dht_bank,synthesis to final and views (empty build),18.8,0,4.6,0,0,,rebuilt from committed inputs after the build folder was lost; route stage 263 violations and fix stage lines identical to M; SIGNOFF PASS dht_bank (28) in make signoff; 20:50 to 23:57 UTC
engine_route_K,00cb358,dht_engine,make signoff (top synthesis to sign-off),8.9,0,9.7,0,0,4788.5,ACCEPTED counted at the dispatch register (9c659be); ECO 2 rounds (-67.1 to +8.9 ps); signoff failed only record (cell area and wire length moved); --record run SIGNOFF PASS (29); flat timing +10.4 ps; skew 86.2 ps; tap spread 2.2 ps; insertion 558.6 ps
scan_shift_K,00cb358,both,scan shift (routed),,,,,,,zero-delay race left chain 17 one cycle short (1591 of 1592); with 10 ps output delay on scan flops 4 of 4 and 20 of 20 chains pass; bad case still fails; 02:07 UTC
