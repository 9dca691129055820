run,commit,stage,slots,clock_mhz,wns_ps,tns_ps,hold_ps,overflow,drc,instances,cell_area_um2,core_um,notes
001,47b7671,synthesis,8,820,,,,,,132130,18135.1,229.122x190.890,first netlist; cell area with scan flops after ABC buffers removed
002,47b7671,global_place,8,820,-2258.9,,,,,,,229.122x190.890,scan_en and test_mode timed as data ports
002,3a0261b,global_place,8,820,-290.4,-17222.4,,,,,,229.122x190.890,scan_en and test_mode bounded at 8 ns
003,3a0261b,place,8,820,-78.6,-1602.0,8.5,,,130885,19344.2,229.122x190.890,one repair pass without margin; ideal clocks
003,3a0261b,place,8,850,-121.6,-4906.6,8.5,,,130885,19344.2,229.122x190.890,same database at 1176.5 ps
003,3a0261b,place,8,820,12.4,0.0,8.5,,,131001,19366.8,229.122x190.890,second repair pass with 20 ps margin run by hand on the same database; SLVT 0.7%
003,3a0261b,place,8,850,-30.6,-288.7,8.5,,,131001,19366.8,229.122x190.890,same database at 1176.5 ps
004,3a0261b,global_route,8,820,-105.3,-3461.4,,0,,130885,19344.2,229.122x190.890,M2-M7; worst M6 usage over the ring rows
005,3a0261b,irdrop,8,820,,,,,,130885,19344.2,229.122x190.890,VDD 1.43% VSS 1.65% at TT with 3 and 2 mW macros
006,f291e53,early_signoff,6,820,,,,,,,,190.890x159.030,sdc 29 of 33 in signoff/tsu.toml; 33 of 33 with a test-mode port entry
007,f291e53,synthesis,6,820,,,,,,79018,11665.7,191.268x159.300,inferred clock gates; cell area with scan flops
007,f291e53,place,6,820,16.6,0.0,10.7,,,77656,12274.2,191.268x159.300,ideal clocks; SLVT 0%; 82 endpoints under 43 ps
007,f291e53,place,6,850,-26.4,-845.5,10.7,,,77656,12274.2,191.268x159.300,same database at 1176.5 ps
007,f291e53,global_route,6,820,-12.2,-97.4,,0,,77656,12274.2,191.268x159.300,no overflow on M2-M7
007,f291e53,irdrop,6,820,,,,,,77656,12274.2,191.268x159.300,VDD 2.30% VSS 2.40% at TT; 20 VDD and 12 VSS bumps
008,7b14563,place,6,820,17.2,0.0,10.6,,,77609,12091.6,191.268x159.300,Han-Carlson carry map; 33 endpoints under 43 ps
008,7b14563,place,6,850,-25.8,-359.9,10.6,,,77609,12091.6,191.268x159.300,same database at 1176.5 ps; worst endpoints all u_xbar_rd.head_*
011,0b6f464,place,6,820,14.9,0.0,9.0,,,76367,12106.7,190.242x158.490,slot count decision; scratch placement beside run 007
011,0b6f464,place,6,850,-28.1,-957.5,9.0,,,76367,12106.7,190.242x158.490,same database at 1176.5 ps
009,7b14563,irdrop,6,820,,,,,,77609,12091.6,191.268x159.300,M5 every 10.8 um; VDD 3.17% VSS 2.36%
009,7b14563,place,6,820,17.2,0.0,10.6,,,77609,12091.6,191.268x159.300,prefix adders; 33 endpoints under 43 ps
009,7b14563,place,6,850,-25.8,-359.9,10.6,,,77609,12091.6,191.268x159.300,same database at 1176.5 ps
009,7b14563,global_route,6,820,-11.6,-52.8,,0,,77609,12091.6,191.268x159.300,no overflow on M2-M7
006,1224ed6,early_signoff,6,820,,,,,,77609,12091.6,191.268x159.300,stitched placement; sdc 33 of 33 with test-mode and scan port entries
010,1224ed6,place,6,820,17.2,0.0,10.6,,,77609,12091.6,191.376x159.570,make flow from the committed scripts; ideal clocks; SLVT 0%
010,1224ed6,place,6,850,-25.8,-359.9,10.6,,,77609,12091.6,191.376x159.570,same database at 1176.5 ps; 132 endpoints under 43 ps
010,1224ed6,global_route,6,820,-21.2,-137.2,,0,,77609,12091.6,191.376x159.570,no overflow; M5 straps every 5.4 um
010,1224ed6,irdrop,6,820,,,,,,77609,12091.6,191.376x159.570,VDD 1.55% VSS 1.42% at TT
012,6cc7517,place,6,820,17.2,0.0,10.6,,,77609,12091.6,191.376x159.570,rebuild of run 010 on the frozen RTL; ideal clocks
012,8422a54,cts,6,820,-0.3,-0.3,-85.8,,,98600,14062.6,191.376x159.570,gated branches balanced by 40 buffers; macros clocked ahead of the registers; 17450 hold buffers by name (the RSZ-0032 line says 3896); SLVT 0.6%
012,bdc17e0,global_route,6,820,20.1,0.0,-80.7,0,,,,191.376x159.570,no overflow after four extra iterations; hold repair stopped after an hour
012,a77343f,detailed_route,6,820,,,,,34219,98603,,191.376x159.570,first pass 49 min on 12 threads; stopped in the second pass; no final database
013,8e425e3,place,6,820,21.5,0.0,10.0,,,77610,12090.6,191.376x159.570,chains by clock group and one free site beside each cell; global placement of run 012 kept
013,8e425e3,place,6,850,-21.5,-390.5,10.0,,,77610,12090.6,191.376x159.570,same database at 1176.5 ps; 122 endpoints under 43 ps
013,8e425e3,cts,6,820,-2.7,-2.7,-36.9,,,91701,13570.9,191.376x159.570,groups balanced top down by 437 buffers; 10150 hold buffers by name; SLVT 0.6%
013,8e425e3,global_route,6,820,15.8,0.0,-45.7,0,,,,191.376x159.570,M2 0.5 and M3 0.4 adjustments; no overflow after six extra iterations
013,8e425e3,detailed_route,6,820,,,,,0,,,191.376x159.570,eight passes in 2 h 52 min on 14 threads; 0 antenna violations
013,8e425e3,signoff,6,820,-20.3,,-35.1,,17502,91710,,191.376x159.570,make signoff whole: FAIL (structure crossings drc clocks electrical record; open mutants slack); lvs and ir pass; idle power 24.76%
014,6651e46,signoff,6,820,-20.3,-32.0,-35.6,,,,,191.376x159.570,flow's routed report read back as SPEF on run 013's database: within 0.7 ps of sign-off at SS and FF (was +195.1 and -83.1)
015,e95e7f5,floorplan,6,820,,,,,0,,,191.376x159.570,grid vias at 78 nm pitch and eight rows: V6.S.1-2-3 and M6.W.2 at 0 on the whole floorplan GDS (were 96510 and 1384); drop 1.78% and 2.07%
016,99bb62d,cts,6,820,,,,,,,,191.376x159.570,idle power by group on run 013 (23.74% with wires) and five trial trees on run 013's placement judged by always-on clock power; no repair
017,3f40a47,place,6,820,43.5,0.0,25.8,,,81069,12674.3,191.376x159.570,RTL changes after freeze; 500 port buffers; 45 ps setup margin; 0 endpoints under 43 ps
017,3f40a47,place,6,850,5.0,0.0,25.8,,,81069,12674.3,191.376x159.570,same database at 1176.5 ps; 0 violating; 54 endpoints under 43 ps
017,3f40a47,cts,6,820,-10.9,-40.4,9.9,,,96096,14227.4,191.376x159.570,delay buffers in BUFx4; 823 balance buffers; gated skew 65.7 ps; insertion about 940 ps; idle ratio 21.44% (port net names patched in a copy)
017,3f40a47,global_route,6,820,39.2,0.0,-16.5,0,,96138,,191.376x159.570,no overflow; 1043378 um; no hold repair at this stage; detailed route not started
019,a5cdeb7,place,6,820,43.5,0.0,25.8,,,81069,12674.3,191.376x159.570,rebuild from placement with the port naming fix; same figures as run 017
019,a5cdeb7,cts,6,820,-10.9,-40.4,9.9,,,96096,14227.4,191.376x159.570,same tree as run 017; idle ratio 21.44% on the tree's own netlist; 10543 hold* cells (7745 between registers)
019,a5cdeb7,global_route,6,820,44.6,0.0,-17.7,0,,96130,,191.376x159.570,no overflow; 1044030 um
020,1a06ca0,eco850_edit,6,850,5.2,0.0,-35.3,,,,,191.376x159.570,round 1 on a copy of run 013's routed database before routing; 242 touched
020,1a06ca0,eco850_edit,6,850,0.0,0.0,7.3,,,,,191.376x159.570,round 2 before routing; touched_pct 2.3236 by sign-off's frozen figures; not routed
019,a5cdeb7,route,6,820,26.5,0.0,-17.1,,0,479401,24968.6,191.376x159.570,detailed route clean in 4 h 18 min on 12 threads; cells include 383271 fill; 73 endpoints under 43 ps; flow report on sign-off's extraction
019,a5cdeb7,route,6,850,-16.5,-460.1,-17.1,,0,479401,24968.6,191.376x159.570,same database at 1176.5 ps; 317 endpoints under 43 ps
021,0ea0cda,closure_eco,6,820,13.3,0.0,3.2,,,,,191.376x159.570,5_3_eco stage after repair before routing its changes; 221 touched; windowed route clean in 25 min; lost the router's patches (extraction in the writing session)
021,0ea0cda,closure_eco_routed,6,820,-59.9,-390.1,-4.2,,,479091,24968.6,191.376x159.570,final database of the stage alone; hold buffers on arr_wr_addr[42] and a rerouted fanout net cost 131 ps on the worst path
021,dc8789c,closure_rounds,6,820,5.1,0.0,3.1,,,479079,24968.6,191.376x159.570,after 5_4_setup (44 Vt swaps of 46 touched) and 5_5_hold (2 buffers); flow report on sign-off's extraction; 69 endpoints under 43 ps
021,dc8789c,signoff,6,820,5.162,0.0,2.914,,,,14247.8,191.376x159.570,SIGNOFF FAIL: routing; drc; lvs; ir VSS 3.40%; clock slew 67 pins; mutants; timing met at every corner and mode
021,dc8789c,eco850_round1,6,850,-20.4,-157.3,3.3,,,,,191.376x159.570,base at 850 MHz; round 1 stopped with signal 11 in OpenROAD at the first Vt swap; not built
022,08021ea,closure_rounds,6,820,6.6,0.0,3.1,,,479011,24968.6,191.376x159.570,closure stage with patches kept; 5_4_clock (12 clock buffers); 5_5_setup (35 Vt swaps and 1 size); 5_6_hold (13 buffers); flow report on sign-off's extraction; 65 endpoints under 43 ps
022,9ffc8c5,signoff,6,820,5.582,0.0,2.627,,124,,14250,191.376x159.570,SIGNOFF FAIL 25 passed: routing and drc corner spacing from the ECO windowed routes; port skew 2 registers; mutants open; LVS ir clock slew macros pass
023,f0645e5,eco850_round1,6,850,5.7,0.0,3.1,,,479010,24968.6,191.376x159.570,base -19.2 ps (24 endpoints); 56 Vt swaps and 2 sizes; 58 instances touched (0.06%); routed report on sign-off's extraction
023,9b91713,signoff,6,850,,,,,,,,191.376x159.570,whole --record run killed by the out-of-memory killer after 9 checks passed; timing and frozen groups run alone
023,151d6cf,signoff,6,850,4.8,0.0,2.702,,125,,,191.376x159.570,SIGNOFF OPEN 26 passed; open: mutants routing drc (corner spacing) clocks (port skew 65.96 ps against 58.825 ps on 14 registers); LVS ir power frozen goals pass
024,405f436,probes,6,820,,,,,,,,191.376x159.570,router's checker ignores corner spacing against special wiring (two markers); plain detailed_route reroutes every net; clock round one level up moved worst port register 1.7 ps and was reverted; SLVT swaps on 9 tree buffers moved it 11 ps in a session without database
025,405f436,release,6,820,5.582,0.0,2.627,,124,,,191.376x159.570,signoff --release on run 022's base: SIGNOFF FAIL 26 passed; failed mutants routing drc clocks (all listed misses); record 23 of 23 within 2%
025,405f436,release,6,850,4.8,0.0,2.702,,125,,,191.376x159.570,signoff --release on run 023's ECO: SIGNOFF FAIL 27 passed; failed mutants routing drc clocks (all listed misses); record 24 of 24 within 2%; first start killed for memory beside the base's
026,7915443,closure_round_skew,6,820,6.6,0.0,3.0,,,479023,24968.6,191.376x159.570,round 5_4_skew: 17 tree buffers to SLVT; latest port register +64.0 to +44.5 ps after the mean at SS (own measure); setup and hold rounds repeated run 022's with 6 hold buffers instead of 13
026,4914f9c,corner_step,6,820,6.6,0.0,3.0,,,479023,24968.6,191.376x159.570,step 5_7_corner: own tiled check found 540 corner markers between two nets; 533 patches on 330 nets cleared them and 7 were left; no new marker; wire-keep passes
026,caa0c64,signoff,6,820,7.772,0.0,3.0,,0,,14249.9,191.376x159.570,SIGNOFF FAIL 25 passed; drc and clocks failed only on stale pending rows (deck 0 markers; port skew 47.318 ps against 60.975); open: routing (4 M3 corner markers; run 022: 459) mutants; idle 23.00%
026,5d8eddc,eco850_corner,6,850,5.7,0.0,3.0,,,,,191.376x159.570,round1 as run 023 (58 touched 0.06%); corner step 14 of 19 markers cleared by 14 patches on 7 nets and 5 left
026,5d8eddc,signoff,6,850,5.807,0.0,3.0,,0,,,191.376x159.570,SIGNOFF OPEN 28 passed; open: mutants routing (3 M3 corner markers lost by the corner step's marker keys); port skew 47.321 ps against 58.825; deck 0; frozen passes; idle 22.91%
027,1c11526,corner_step,6,820,6.6,0.0,3.0,,,479023,24968.6,191.376x159.570,step 5_7_corner with markers keyed by kind and nets and patches past every rectangle of the other net: 543 corner markers between two nets; 538 patches on 333 nets cleared them and 5 were left; no new marker; wire-keep passes
027,1c11526,signoff,6,820,7.772,0.0,3.0,,0,,14249.9,191.376x159.570,SIGNOFF OPEN 28 passed; open: mutants; routing passes (0 router markers; run 026: 4); deck 0; port skew 47.318 ps against 60.975; idle 23.00%
027,172fd35,eco850_corner,6,850,5.7,0.0,3.0,,,,,191.376x159.570,round1 as run 026 (58 touched 0.06%); corner step 12 of 17 markers cleared by 12 patches on 6 nets and the base's 5 left
027,172fd35,signoff,6,850,5.807,0.0,3.0,,0,,,191.376x159.570,SIGNOFF OPEN 29 passed; open: mutants; routing passes (0 router markers; run 026: 3); deck 0; frozen passes; port skew 47.321 ps against 58.825; idle 22.91%
027,172fd35,corner_fault,6,820,,,,,,,,191.376x159.570,make corner-fault: the step with one pass failed on 44 markers left at patches and 17 new ones and wrote no result
027,172fd35,release,6,820,7.772,0.0,3.0,,0,,14249.9,191.376x159.570,signoff run --release: SIGNOFF FAIL 29 passed; failed: mutants; record check passes
027,172fd35,release,6,850,5.807,0.0,3.0,,0,,,191.376x159.570,signoff run --release: SIGNOFF FAIL 30 passed; failed: mutants; record check passes
028,b344c45,clean_rebuild,6,820,44.6,0.0,-17.7,0,,,,191.376x159.570,clean clone with an empty build folder to global route (8 threads to the scan stage and 12 after as the logs of run 027's build show): every database up to 4_cts.odb identical to run 027's build; 5_1_groute.odb differs in its bytes with the same log and guides and an identical DEF; 80 min
028,a66b5d4,tree_power,6,820,,,,,,,,191.376x159.570,scripts/tree_power.tcl on run 027's routed base (idle window TT): always-on clk_core tree and sinks 1734.6 uW of 1960 uW idle; lane queues 697 uW own and 330 uW shared; unit gates 221 uW; macros 193 uW; other 257 uW
028,a66b5d4,corner_markers,6,820,,,,,,,,191.376x159.570,scripts/marker_edges.py on the corner step's checks: the 8 corner markers left all touch a 570 nm GCell line (123 of 546 found did); 720 end-of-line and 178 spacing markers do not and a bare check_drc finds them with the whole design and from a DEF
028,185d89e,lane_sleep_cts,6,820,-35.5,-413.7,-16.3,,,94910,14171.0,191.376x159.570,branch idle-lanes (lanes sleep after 16 quiet edges; lane gates fed from the root with their delay after them); after the tree: idle over workload 11.16% (0.801 of 7.174 mW; run 019 at the same stage 21.44%); ungated group 866.9 ps against gated 773.8 ps at SS
028,a2cc5e7,lane_sleep_cts,6,820,-49.2,-1281.2,9.2,,,94884,14176.3,191.376x159.570,branch idle-lanes with a second balance pass after the macro step (221 buffers): idle over workload 11.47% (0.848 of 7.393 mW); gated group 840.7 ps and ungated 866.9 ps; worst setup paths from arr_rd_valid into the read lanes' ordering flags behind hold buffers for the awake registers
028,06ee627,lane_sleep_cts,6,820,6.1,0.0,-70.4,,,98363,14433.9,191.376x159.570,branch idle-lanes with the lane gates fed from the latest always-on net that reaches them by 600 ps: idle over workload 14.50% (1.071 of 7.384 mW); taps on BUFx4 delay chains slowed the unit gates' branches so the groups were balanced to 1067 ps; macros fed before the second pass 190 ps ahead of the registers and hold at the ring data registers -70.4 ps
029,21bfd00,lane_sleep_cts,6,820,,,,,,,,191.376x159.570,branch idle-lanes with a tap buffer for each lane gate and lane taps by 600 ps: lanes tapped at 523 to 550 ps made the lanes the latest groups (900.1 to 934.4 ps after the first balance); macro buffers beside the macros left the ungated group at 1026.3 ps; stopped in repair (before repair -139.4 ps setup and -92.0 ps hold)
029,f4e2909,lane_sleep_cts,6,820,-5.4,-35.1,9.3,,,94883,14173.4,191.376x159.570,branch idle-lanes with lane taps by 480 ps (425 to 434 ps) and macro buffers at their feeds fed again after the second balance pass: idle over workload 11.67% after the tree (0.842 of 7.215 mW); gated mean 800.3 ps and ungated 805.8 ps at SS; stage report -17.4 ps on 21 endpoints
029,3549e2b,groute_adjust,6,820,43.8,0.0,-26.5,0,,,,191.376x159.570,flow/route_global.tcl on run 027's tree with ROUTE_ADJUSTMENTS M2:0.65 M3:0.55 M4:0.35 M5-M7:0.15: M2 demand -29% and M3 -20%; detailed route pass 0 left 26509 markers in 7:12:23 CPU (10 threads) against 30337 in 10:04:16 (run 019); stopped in pass 1
029,ab62df6,lane_sleep_groute,6,820,23.0,0.0,-24.1,0,,,,191.376x159.570,branch idle-lanes tree 4c with the new adjustments (run 027's adjustments gave +13.2 ps and -34.4 ps); idle over workload 11.73% on the old adjustments' global route database (placement parasitics)
029,ab62df6,lane_sleep_droute,6,820,34.9,0.0,-12.7,0,0,479950,24968.6,191.376x159.570,branch idle-lanes tree 4c routed with no marker in 3 h 10 min 48 s on 12 threads (CPU 30:03:19; run 019: 4 h 17 min 54 s and 41:34:53); routed before the closure rounds: idle over workload 12.95% (1.042 of 8.043 mW); 4 of 34004 endpoints under 43 ps (run 019: 73)
030,a186269,synthesis,6,820,,,,,,83408,15929.3,191.376x159.570,ring ordering mends: 82356 cells and 15762.5 um2 before them (commit 88cb975); 156 of 15671 flops on clk_core straight
030,a186269,place,6,820,44.0,0.0,25.2,,,82040,12847.1,191.376x159.570,utilization 54.48% at the floorplan; 0 endpoints under 43 ps; at 1176.5 ps +1.0 ps with 32 under 43 ps
030,a186269,cts,6,820,8.6,0.0,-0.9,,,97471,14431.0,191.376x159.570,stage report; stage line +6.1 ps and hold -19.4 ps (scan inputs; 294 hold buffers); 708 balance buffers; group means 803.1 to 829.2 ps; macro pins 707.5 to 757.6 ps
030,a186269,global_route,6,820,24.9,0.0,-28.3,0,,97497,,191.376x159.570,layer adjustments M2:0.65 M3:0.55 M4:0.35 M5-M7:0.15; no overflow; 1116463 um; worst endpoints u_xbar_rd.span_hold (run 019: +44.6 ps)
030,08fa625,idle_power_groute,6,820,,,,,,,,191.376x159.570,make idle-power on 5_1_groute.odb (placement parasitics; workload of one lane per ring on every slot): idle over workload 20.32% (1.487 of 7.318 mW); tree ahead of the gates 903 uW in idle
030,a186269,droute_stopped,6,820,,,,,48,,,191.376x159.570,"make build/flow/5_route.odb FLOW_THREADS=12 from 11:12 UTC; passes 0 to 3: 28830 (30.4 min; CPU 5:24:43), 3444 (48.1), 2327 (50.5), 48 (30.0) markers; peak 36.7 GB; stopped in pass 4 at the end of the session (run 029 branch: 31 markers after pass 3 at 2 h 56 min)"
031,7484efd,global_route,6,820,24.9,0.0,-28.3,0,,97497,,191.376x159.570,rebuild from an empty build folder (make build/flow/5_1_groute.odb FLOW_THREADS=8; 45 min); synthesis to global route repeat run 030's figures exactly; 11071 hold buffers (scripts/hold_census.py)
031,4438c2a,droute,6,820,28.2,0.0,-36.2,,0,473598,24968.6,191.376x159.570,make build/flow/5_route.odb on 14 pinned threads: 1 h 36 min 47 s (CPU 17:59:16; peak 37.5 GB); passes 28830 3444 2327 48 2 2 0; sign-off extraction SS setup +28.2 ps and FF hold -36.2 ps; at 1176.5 ps -1.5 ps on one endpoint; first attempt ran on 8 threads by mistake and was stopped
031,3e551c0,closure_eco,6,820,-72.7,-765.4,-20.7,,0,,,191.376x159.570,second attempt (ECO_ROUTE_MARGIN_UM 2.5; the first failed on 3 shapes of one net near its window's edge at 1.5 um); 789 added (765 hold buffers); windowed route 2384 nets in 77.7% of the die clean in 2 rounds; 30 min
031,3e551c0,closure_rounds,6,820,-17.1,-19.2,-20.7,,,,,191.376x159.570,5_4_clock 14 clock buffers; 5_4_skew 18 swaps; 5_5_setup 59 swaps and 5 sizes; routed result read by 5_6_hold: u_xbar_rd.wr_row_end[2] -17.1 ps with no cell left to swap; 5_6_hold stopped in its route
031,34c9100,closure_eco_try,6,820,,,,,,,,191.376x159.570,hold repair with the 45 ps setup margin: same 765 hold buffers and the same repaired estimate (+45.4 ps at SS before routing); stopped in its route and taken back (7b1c229)
032,f7c504f,closure_eco_try,6,820,-25.5,-75.6,-21.1,,0,,,191.376x159.570,"hold repair with the nets under the 60 ps setup floor held (597 nets); 758 hold buffers and 18 by hand; windowed route clean in 2 rounds; u_xbar_rd.wr_row_end[4] worst; port_net_132 and port_net_129 rerouted onto M2 and M3 by the windowed route's global route; stopped in round 5_4_clock"
032,1dc65da,closure_eco,6,820,-1.1,-1.1,-20.8,,0,,,191.376x159.570,"hold guard, and 66 nets under the setup floor routed on the clock layers in the windowed route's global route; 800 added; windowed route 2411 nets clean in 2 rounds (peak 27.1 GB); 44 min"
032,1dc65da,closure_rounds,6,820,5.6,0.0,3.0,,0,,,191.376x159.570,"5_4_clock 14 clock buffers; 5_4_skew 18 swaps; 5_5_setup 2 swaps; 5_6_hold 130 hold buffers (994 nets held); edited estimates at SS setup and FF hold; 52 min"
032,1dc65da,final,6,820,5.8,0.0,1.9,,0,472125,24968.6,191.376x159.570,"corner step 793 of 800 corner markers patched, 7 left; wire_keep PASS; 33 of 34056 endpoints under 43 ps; at 1176.5 ps -37.2 ps on 25 endpoints"
032,863fbd4,signoff,6,820,5.79,0.0,1.909,,0,,14508.8,191.376x159.570,"signoff run signoff/tsu.toml -j 8 --record: SIGNOFF OPEN, 28 passed; open: mutants (25 of 30); port skew 40.69 ps; clock slew 53.966 ps; drop 2.2%; idle 21.89% (own checks)"
032,1dc65da,eco850_round1,6,850,5.2,0.0,1.9,,0,472125,24968.6,191.376x159.570,"24 threshold-voltage swaps (0.02% of 98441 touched), no net routed again; corner step found the base's 7 markers and patched none"
033,a319364,global_route,6,820,41.8,0.0,-26.8,0,,,,191.376x159.570,"synthesis of the RTL with the ring read hold mend to global route (make build/flow/5_1_groute.odb FLOW_THREADS=8; 55 min); 83603 cells synthesized; placed +47.5 ps; tree -16.3 ps before routing"
033,a319364,droute,6,820,23.5,0.0,-25.3,,0,473522,24968.6,191.376x159.570,"make build/flow/5_route.odb on 14 threads: 2 h 5 min 38 s (peak 37.4 GB); passes 27104 2743 1872 13 1 1 0; at 1176.5 ps -19.5 ps"
033,a319364,closure_eco,6,820,-5.0,-5.0,-7.9,,0,,,191.376x159.570,"370 added (322 hold buffers and 19 by hand; 688 nets held); windowed route 1143 nets in 67.3% of the die clean in 2 rounds (peak 22.9 GB); u_xbar_rd.span_hold[0] -5.0 ps; 44 min"
033,a319364,closure_rounds,6,820,8.0,0.0,1.5,,,,,191.376x159.570,"5_4_clock 4 clock buffers; 5_4_skew 16 swaps; 5_5_setup 10 swaps; 5_6_hold 43 hold buffers (1597 nets held); edited estimates; 47 min"
033,a319364,final,6,820,8.5,0.0,1.5,,0,472855,24968.6,191.376x159.570,"corner step 438 of 442 corner markers patched, 4 left; wire_keep PASS; 31 of 34090 endpoints under 43 ps; at 1176.5 ps -24.9 ps; not signed off"
033,f125323,signoff,6,820,8.332,0.0,1.192,,0,,14481.1,191.376x159.570,"signoff run signoff/tsu.toml -j 8 --record (11:11 to 11:57 UTC): SIGNOFF OPEN, 28 passed; open: mutants (25 of 30); port skew 49.574 ps; clock slew 52.028 ps; drop 2.196%; idle 23.93% (own checks)"
033,a319364,eco850_round1,6,850,5.2,0.0,1.5,,0,472855,24968.6,191.376x159.570,"60 threshold-voltage swaps (0.06% of 98003 touched), no net routed again; corner step found the base's 4 markers and patched none; 08:40 to 09:31 UTC"
033,034cb55,signoff,6,850,5.026,0.0,1.192,,0,,14481.1,191.376x159.570,"signoff run signoff/tsu_eco850.toml -j 12 --record (11:58 to 12:40 UTC): SIGNOFF OPEN, 29 passed; open: mutants; frozen passes; port skew 49.574 ps against 58.825 ps; drop 2.244%; idle 23.85% (own checks)"
034,03536a8,global_route,6,820,44.4,0.0,-12.2,0,,,,191.376x159.570,"clock tree with the delay chain trim on run 033's placement to global route (make build/flow/5_1_groute.odb FLOW_THREADS=8; 16:29 to 16:55 UTC); 44 of 231 delay buffers taken out; latest group 774.0 ps before balancing (run 033: 926.7); tree +4.3 ps after repair"
034,03536a8,droute,6,820,21.2,0.0,-20.8,,0,478597,24968.6,191.376x159.570,"make build/flow/5_route.odb on 14 threads: 1 h 59 min 25 s (peak 37.0 GB); passes 26414 2949 1874 41 14 4 4 0; at 1176.5 ps -21.8 ps; idle power 20.01% (make idle-power on this database)"
034,03536a8,closure_eco,6,820,9.2,0.0,-9.5,,0,,,191.376x159.570,"126 added, 50 resized (386 nets held); 268 nets routed again (2076 s); SS hold -1.5 ps; 43 min"
034,03536a8,closure_rounds,6,820,9.8,0.0,1.9,,,,,191.376x159.570,"5_4_clock 5 clock buffers; 5_4_skew 12 swaps (latest port register +52.8 ps); 5_5_setup no swap; 5_6_hold 37 hold buffers (770 nets held); edited estimates; 46 min"
034,03536a8,final,6,820,9.6,0.0,-16.0,,0,478318,24968.6,191.376x159.570,"corner step 363 of 363 corner markers patched; wire_keep PASS; FF hold -16.0 ps at u_cache[2].u_ram.u_macro/wd_in[57] on net _013259_, left without a wire by the hold round and not listed for its route; idle 20.03% (own checks); 850 MHz round stopped on the open net; not signed off"
035,57fd38d,closure_rounds,6,820,9.8,0.0,1.9,,,,,191.376x159.570,"pass 1: rounds again from 5_3_eco with every open net listed (hold round: 75 nets listed, 1 open net added); 5 clock buffers, 12 swaps, 37 hold buffers; 22:22 to 22:51 UTC"
035,57fd38d,final,6,820,9.6,0.0,0.8,,0,478318,24968.6,191.376x159.570,"pass 1: corner step 363 of 363 patched; wire_keep PASS with no open net; idle 20.03% (own checks); 850 MHz round1 30 swaps, +4.7 ps"
035,61d197a,signoff,6,820,8.842,0.0,0.766,,0,,14222.7,191.376x159.570,"pass 1: signoff run signoff/tsu.toml -j 8 --record (23:25 to 23:56 UTC): SIGNOFF FAIL, 27 passed; failed: clocks (register clock slew 78.304 ps at TT, 4 of 15671 pins over 60 ps, left on a far branch by the clock slew round); open: mutants"
035,b308e14,closure_rounds,6,820,9.8,0.0,1.5,,,,,191.376x159.570,"pass 2: clock slew round groups every register within its span (5 buffers for 29 registers); 5_4_skew 12 swaps (latest port register +48.0 ps); no setup swap; 39 hold buffers, 79 nets listed (1 open); 00:29 to 00:56 UTC"
035,b308e14,final,6,820,9.8,0.0,0.9,,0,478316,24968.6,191.376x159.570,"pass 2: corner step 373 of 373 patched (00:56 to 01:16); wire_keep PASS, no open net; gated clk_core group 521.6 to 652.4 ps SS; idle 20.03% (1.609 of 8.035 mW, tree ahead of the gates 1027.1 uW)"
035,b308e14,eco850_round1,6,850,5.2,0.0,0.9,,0,478316,24968.6,191.376x159.570,"30 threshold-voltage swaps (0.03% of 94628 touched), no net routed again; corner step found no marker; 01:17 to 01:52 UTC with views; idle 19.94% (eco850-own-checks)"
035,128d1ad,signoff,6,820,9.967,0.0,0.907,,0,,14222.9,191.376x159.570,"pass 2: signoff run signoff/tsu.toml -j 8 --record (02:24 to 02:55 UTC): SIGNOFF OPEN, 28 passed; open: mutants (25 of 30); port skew 48.548 ps; clock slew 54.981 ps; drop 2.195%; idle 20.03% (own checks)"
035,128d1ad,signoff,6,850,5.398,0.0,0.907,,0,,14222.9,191.376x159.570,"signoff run signoff/tsu_eco850.toml -j 12 --record (03:00 to 03:34 UTC): SIGNOFF OPEN, 29 passed; open: mutants; frozen passes (30 resized); port skew 48.548 ps against 58.825 ps; drop 2.243%; idle 19.94% (own checks)"
036,cbf2905,function,6,820,,,,,,,,,"bench only: core_reset reads every ring first after a reset at the minimum latency and reads STATUS after a reset among absent-slot accesses; both RTL faults applied by hand fail core_reset; signoff --only lock,design,bench,mutants,coverage (14:43 to 14:47 UTC): mutants 25 of 30, same five survivors; coverage 99.2% and 99.4%; gatesim not run"
