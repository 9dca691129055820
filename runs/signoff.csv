name,figure,value
tsu,bench_busy_end_ns,10592
tsu,bench_busy_start_ns,1945
tsu,bench_cmd_to_addr_cycles,7
tsu,bench_idle_end_ns,12741
tsu,bench_idle_start_ns,10641
tsu,bench_ring_grant_permille,1000
tsu,bench_stream_issue_permille,1000
tsu,bench_tile_gap_cycles,841
tsu,cell_area_um2,14222.9
tsu,core_area_um2,30537.9
tsu,die_area_um2,32072.6
tsu,excepted_endpoints,11280
tsu,exceptions,13
tsu,hold_slack_ns,0.000907
tsu,max_delays_ns,1.15
tsu,period_ns,1.2195
tsu,power_mw,70.6603
tsu,setup_slack_ns,0.009967
tsu,synth_cells,83593
tsu,timed_endpoints,98850
tsu,wire_length_um,877316
tsu_eco850,bench_busy_end_ns,10592
tsu_eco850,bench_busy_start_ns,1945
tsu_eco850,bench_cmd_to_addr_cycles,7
tsu_eco850,bench_idle_end_ns,12741
tsu_eco850,bench_idle_start_ns,10641
tsu_eco850,bench_ring_grant_permille,1000
tsu_eco850,bench_stream_issue_permille,1000
tsu_eco850,bench_tile_gap_cycles,841
tsu_eco850,cell_area_um2,14222.9
tsu_eco850,core_area_um2,30537.9
tsu_eco850,die_area_um2,32072.6
tsu_eco850,excepted_endpoints,11280
tsu_eco850,exceptions,13
tsu_eco850,hold_slack_ns,0.000907
tsu_eco850,max_delays_ns,1.15
tsu_eco850,period_ns,1.1765
tsu_eco850,power_mw,72.2763
tsu_eco850,setup_slack_ns,0.005398
tsu_eco850,synth_cells,83593
tsu_eco850,timed_endpoints,98850
tsu_eco850,touched_pct,0.0317031
tsu_eco850,wire_length_um,877316
