name,figure,value
quire_sb,bench_drain_lines_per_kcycle,1000
quire_sb,bench_forward_latency_cycles,4
quire_sb,bench_lookups_per_kcycle,1000
quire_sb,bench_merged_stores,0
quire_sb,bench_store_lines_per_kcycle,1000
quire_sb,cell_area_um2,7197.36
quire_sb,core_area_um2,18168
quire_sb,die_area_um2,18790.3
quire_sb,excepted_endpoints,16
quire_sb,exceptions,7
quire_sb,hold_slack_ns,0.00891
quire_sb,max_delays_ns,1.33333
quire_sb,period_ns,1.06667
quire_sb,power_mw,128.99
quire_sb,setup_slack_ns,0.063935
quire_sb,synth_cells,34336
quire_sb,timed_endpoints,49427
quire_sb,wire_length_um,471336
quire_sb_wc,bench_drain_lines_per_kcycle,1000
quire_sb_wc,bench_forward_latency_cycles,4
quire_sb_wc,bench_lookups_per_kcycle,1000
quire_sb_wc,bench_merged_stores,261
quire_sb_wc,bench_store_lines_per_kcycle,1000
quire_sb_wc,cell_area_um2,7811.86
quire_sb_wc,core_area_um2,18168
quire_sb_wc,die_area_um2,18790.3
quire_sb_wc,excepted_endpoints,16
quire_sb_wc,exceptions,7
quire_sb_wc,hold_slack_ns,0.003422
quire_sb_wc,max_delays_ns,1.33333
quire_sb_wc,period_ns,1.06667
quire_sb_wc,power_mw,135.764
quire_sb_wc,setup_slack_ns,0.114003
quire_sb_wc,synth_cells,37980
quire_sb_wc,timed_endpoints,52511
quire_sb_wc,wire_length_um,517293
quire_sb_wc_1150,bench_drain_lines_per_kcycle,1000
quire_sb_wc_1150,bench_forward_latency_cycles,4
quire_sb_wc_1150,bench_lookups_per_kcycle,1000
quire_sb_wc_1150,bench_merged_stores,261
quire_sb_wc_1150,bench_store_lines_per_kcycle,1000
quire_sb_wc_1150,cell_area_um2,7984.26
quire_sb_wc_1150,core_area_um2,18168
quire_sb_wc_1150,die_area_um2,18790.3
quire_sb_wc_1150,excepted_endpoints,16
quire_sb_wc_1150,exceptions,7
quire_sb_wc_1150,hold_slack_ns,0.011996
quire_sb_wc_1150,max_delays_ns,1.08696
quire_sb_wc_1150,period_ns,0.869565
quire_sb_wc_1150,power_mw,167.191
quire_sb_wc_1150,setup_slack_ns,0.03757
quire_sb_wc_1150,synth_cells,38474
quire_sb_wc_1150,timed_endpoints,52515
quire_sb_wc_1150,wire_length_um,522269
quire_sb_wc_eco1,bench_drain_lines_per_kcycle,1000
quire_sb_wc_eco1,bench_forward_latency_cycles,4
quire_sb_wc_eco1,bench_lookups_per_kcycle,1000
quire_sb_wc_eco1,bench_merged_stores,261
quire_sb_wc_eco1,bench_store_lines_per_kcycle,1000
quire_sb_wc_eco1,cell_area_um2,7811.86
quire_sb_wc_eco1,core_area_um2,18168
quire_sb_wc_eco1,die_area_um2,18790.3
quire_sb_wc_eco1,excepted_endpoints,16
quire_sb_wc_eco1,exceptions,7
quire_sb_wc_eco1,hold_slack_ns,0.003336
quire_sb_wc_eco1,max_delays_ns,1.33333
quire_sb_wc_eco1,period_ns,1.06667
quire_sb_wc_eco1,power_mw,135.764
quire_sb_wc_eco1,setup_slack_ns,0.111509
quire_sb_wc_eco1,synth_cells,37950
quire_sb_wc_eco1,timed_endpoints,52515
quire_sb_wc_eco1,wire_length_um,517505
