name,figure,value
quire_sb,bench_drain_lines_per_kcycle,1000
quire_sb,bench_forward_latency_cycles,4
quire_sb,bench_lookups_per_kcycle,1000
quire_sb,bench_merged_stores,0
quire_sb,bench_store_lines_per_kcycle,1000
quire_sb,cell_area_um2,7170.14
quire_sb,core_area_um2,18168
quire_sb,die_area_um2,18790.3
quire_sb,excepted_endpoints,17
quire_sb,exceptions,8
quire_sb,hold_slack_ns,0.013408
quire_sb,max_delays_ns,1.33333
quire_sb,period_ns,1.06667
quire_sb,power_mw,128.918
quire_sb,setup_slack_ns,0.071051
quire_sb,synth_cells,34336
quire_sb,timed_endpoints,49428
quire_sb,wire_length_um,459012
quire_sb_wc,bench_drain_lines_per_kcycle,1000
quire_sb_wc,bench_forward_latency_cycles,4
quire_sb_wc,bench_lookups_per_kcycle,1000
quire_sb_wc,bench_merged_stores,261
quire_sb_wc,bench_store_lines_per_kcycle,1000
quire_sb_wc,cell_area_um2,7822.45
quire_sb_wc,core_area_um2,18168
quire_sb_wc,die_area_um2,18790.3
quire_sb_wc,excepted_endpoints,17
quire_sb_wc,exceptions,8
quire_sb_wc,hold_slack_ns,0.013401
quire_sb_wc,max_delays_ns,1.33333
quire_sb_wc,period_ns,1.06667
quire_sb_wc,power_mw,136.407
quire_sb_wc,setup_slack_ns,0.103269
quire_sb_wc,synth_cells,37980
quire_sb_wc,timed_endpoints,52512
quire_sb_wc,wire_length_um,511907
quire_sb_wc_1150,bench_drain_lines_per_kcycle,1000
quire_sb_wc_1150,bench_forward_latency_cycles,4
quire_sb_wc_1150,bench_lookups_per_kcycle,1000
quire_sb_wc_1150,bench_merged_stores,261
quire_sb_wc_1150,bench_store_lines_per_kcycle,1000
quire_sb_wc_1150,cell_area_um2,8045.84
quire_sb_wc_1150,core_area_um2,18168
quire_sb_wc_1150,die_area_um2,18790.3
quire_sb_wc_1150,excepted_endpoints,17
quire_sb_wc_1150,exceptions,8
quire_sb_wc_1150,hold_slack_ns,0.01341
quire_sb_wc_1150,max_delays_ns,1.08696
quire_sb_wc_1150,period_ns,0.869565
quire_sb_wc_1150,power_mw,166.971
quire_sb_wc_1150,setup_slack_ns,0.034634
quire_sb_wc_1150,synth_cells,38474
quire_sb_wc_1150,timed_endpoints,52516
quire_sb_wc_1150,wire_length_um,515238
quire_sb_wc_eco1,bench_drain_lines_per_kcycle,1000
quire_sb_wc_eco1,bench_forward_latency_cycles,4
quire_sb_wc_eco1,bench_lookups_per_kcycle,1000
quire_sb_wc_eco1,bench_merged_stores,261
quire_sb_wc_eco1,bench_store_lines_per_kcycle,1000
quire_sb_wc_eco1,cell_area_um2,7822.45
quire_sb_wc_eco1,core_area_um2,18168
quire_sb_wc_eco1,die_area_um2,18790.3
quire_sb_wc_eco1,excepted_endpoints,17
quire_sb_wc_eco1,exceptions,8
quire_sb_wc_eco1,hold_slack_ns,0.012845
quire_sb_wc_eco1,max_delays_ns,1.33333
quire_sb_wc_eco1,period_ns,1.06667
quire_sb_wc_eco1,power_mw,136.406
quire_sb_wc_eco1,setup_slack_ns,0.08311
quire_sb_wc_eco1,synth_cells,37950
quire_sb_wc_eco1,timed_endpoints,52516
quire_sb_wc_eco1,wire_length_um,512127
