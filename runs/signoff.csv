name,figure,value
l2p_bank,bench_cycles,112712
l2p_bank,bench_deltas_held_at_first_park,1470
l2p_bank,bench_hit_latency_cycles,11
l2p_bank,bench_hit_requests_per_kcycle,1000
l2p_bank,bench_hit_requests_per_kcycle_merging,1000
l2p_bank,bench_journal_full_longest_update_wait_cycles,28042
l2p_bank,cell_area_um2,4377.72
l2p_bank,core_area_um2,16020.7
l2p_bank,die_area_um2,17133
l2p_bank,excepted_endpoints,0
l2p_bank,exceptions,2
l2p_bank,hold_slack_ns,-0.003905
l2p_bank,period_ns,1.111
l2p_bank,power_mw,24.0238
l2p_bank,setup_slack_ns,-0.007606
l2p_bank,synth_cells,26391
l2p_bank,timed_endpoints,21801
l2p_bank,wire_length_um,265822
l2p_merger,bench_cycles,112712
l2p_merger,bench_deltas_held_at_first_park,1470
l2p_merger,bench_hit_latency_cycles,11
l2p_merger,bench_hit_requests_per_kcycle,1000
l2p_merger,bench_hit_requests_per_kcycle_merging,1000
l2p_merger,bench_journal_full_longest_update_wait_cycles,28042
l2p_merger,cell_area_um2,5255.73
l2p_merger,core_area_um2,12639.1
l2p_merger,die_area_um2,14057.5
l2p_merger,excepted_endpoints,0
l2p_merger,exceptions,2
l2p_merger,hold_slack_ns,-0.013596
l2p_merger,period_ns,1.111
l2p_merger,power_mw,21.7606
l2p_merger,setup_slack_ns,-0.024897
l2p_merger,synth_cells,22846
l2p_merger,timed_endpoints,36363
l2p_merger,wire_length_um,337159
l2p_top,bench_cycles,112712
l2p_top,bench_deltas_held_at_first_park,1470
l2p_top,bench_hit_latency_cycles,11
l2p_top,bench_hit_requests_per_kcycle,1000
l2p_top,bench_hit_requests_per_kcycle_merging,1000
l2p_top,bench_journal_full_longest_update_wait_cycles,28042
l2p_top,cell_area_um2,6076.89
l2p_top,core_area_um2,106880
l2p_top,die_area_um2,109735
l2p_top,excepted_endpoints,10
l2p_top,exceptions,6
l2p_top,hold_slack_ns,-0.044516
l2p_top,multicycles,3
l2p_top,period_ns,1.111
l2p_top,power_mw,39.1896
l2p_top,setup_slack_ns,-0.084678
l2p_top,synth_cells,26063
l2p_top,timed_endpoints,32760
l2p_top,wire_length_um,816137
