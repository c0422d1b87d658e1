name,figure,value
quire_sb,bench_drain_lines_per_kcycle,1000
quire_sb,bench_forward_latency_cycles,4
quire_sb,bench_lookups_per_kcycle,1000
quire_sb,bench_merged_stores,0
quire_sb,bench_store_lines_per_kcycle,1000
quire_sb,cell_area_um2,7201.44
quire_sb,core_area_um2,18168
quire_sb,die_area_um2,18790.3
quire_sb,excepted_endpoints,8
quire_sb,exceptions,6
quire_sb,hold_slack_ns,0.012956
quire_sb,max_delays_ns,1.06667
quire_sb,period_ns,1.06667
quire_sb,power_mw,129.089
quire_sb,setup_slack_ns,0.090533
quire_sb,synth_cells,34326
quire_sb,timed_endpoints,49421
quire_sb,wire_length_um,467302
quire_sb_wc,bench_drain_lines_per_kcycle,1000
quire_sb_wc,bench_forward_latency_cycles,4
quire_sb_wc,bench_lookups_per_kcycle,1000
quire_sb_wc,bench_merged_stores,261
quire_sb_wc,bench_store_lines_per_kcycle,1000
quire_sb_wc,cell_area_um2,7794.41
quire_sb_wc,core_area_um2,18168
quire_sb_wc,die_area_um2,18790.3
quire_sb_wc,excepted_endpoints,8
quire_sb_wc,exceptions,6
quire_sb_wc,hold_slack_ns,0.013188
quire_sb_wc,max_delays_ns,1.06667
quire_sb_wc,period_ns,1.06667
quire_sb_wc,power_mw,135.947
quire_sb_wc,setup_slack_ns,0.098882
quire_sb_wc,synth_cells,37893
quire_sb_wc,timed_endpoints,52507
quire_sb_wc,wire_length_um,508662
quire_sb_wc_1150,bench_drain_lines_per_kcycle,1000
quire_sb_wc_1150,bench_forward_latency_cycles,4
quire_sb_wc_1150,bench_lookups_per_kcycle,1000
quire_sb_wc_1150,bench_merged_stores,261
quire_sb_wc_1150,bench_store_lines_per_kcycle,1000
quire_sb_wc_1150,cell_area_um2,8100.18
quire_sb_wc_1150,core_area_um2,18168
quire_sb_wc_1150,die_area_um2,18790.3
quire_sb_wc_1150,excepted_endpoints,8
quire_sb_wc_1150,exceptions,6
quire_sb_wc_1150,hold_slack_ns,0.01076
quire_sb_wc_1150,max_delays_ns,0.869565
quire_sb_wc_1150,period_ns,0.869565
quire_sb_wc_1150,power_mw,166.43
quire_sb_wc_1150,setup_slack_ns,0.032615
quire_sb_wc_1150,synth_cells,39529
quire_sb_wc_1150,timed_endpoints,52147
quire_sb_wc_1150,wire_length_um,519666
quire_sb_wc_eco1,bench_drain_lines_per_kcycle,1000
quire_sb_wc_eco1,bench_forward_latency_cycles,4
quire_sb_wc_eco1,bench_lookups_per_kcycle,1000
quire_sb_wc_eco1,bench_merged_stores,261
quire_sb_wc_eco1,bench_store_lines_per_kcycle,1000
quire_sb_wc_eco1,cell_area_um2,7794.41
quire_sb_wc_eco1,core_area_um2,18168
quire_sb_wc_eco1,die_area_um2,18790.3
quire_sb_wc_eco1,excepted_endpoints,8
quire_sb_wc_eco1,exceptions,6
quire_sb_wc_eco1,hold_slack_ns,0.013188
quire_sb_wc_eco1,max_delays_ns,1.06667
quire_sb_wc_eco1,period_ns,1.06667
quire_sb_wc_eco1,power_mw,135.946
quire_sb_wc_eco1,setup_slack_ns,0.0621
quire_sb_wc_eco1,synth_cells,37960
quire_sb_wc_eco1,timed_endpoints,52511
quire_sb_wc_eco1,wire_length_um,508850
quire_sb_wc_eco2,bench_drain_lines_per_kcycle,1000
quire_sb_wc_eco2,bench_forward_latency_cycles,4
quire_sb_wc_eco2,bench_lookups_per_kcycle,1000
quire_sb_wc_eco2,bench_merged_stores,261
quire_sb_wc_eco2,bench_store_lines_per_kcycle,1000
quire_sb_wc_eco2,cell_area_um2,7794.41
quire_sb_wc_eco2,core_area_um2,18168
quire_sb_wc_eco2,die_area_um2,18790.3
quire_sb_wc_eco2,excepted_endpoints,8
quire_sb_wc_eco2,exceptions,6
quire_sb_wc_eco2,hold_slack_ns,0.013188
quire_sb_wc_eco2,max_delays_ns,1.06667
quire_sb_wc_eco2,period_ns,1.06667
quire_sb_wc_eco2,power_mw,135.948
quire_sb_wc_eco2,setup_slack_ns,0.062525
quire_sb_wc_eco2,synth_cells,39296
quire_sb_wc_eco2,timed_endpoints,52511
quire_sb_wc_eco2,wire_length_um,509023
