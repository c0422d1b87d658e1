name,figure,value
quire_sb,bench_drain_lines_per_kcycle,1000
quire_sb,bench_forward_latency_cycles,4
quire_sb,bench_lookups_per_kcycle,1000
quire_sb,bench_store_lines_per_kcycle,1000
quire_sb,cell_area_um2,7733.33
quire_sb,core_area_um2,18168
quire_sb,die_area_um2,18790.3
quire_sb,excepted_endpoints,8
quire_sb,exceptions,6
quire_sb,hold_slack_ns,0.01102
quire_sb,max_delays_ns,1.06667
quire_sb,period_ns,1.06667
quire_sb,power_mw,131.23
quire_sb,setup_slack_ns,0.041414
quire_sb,synth_cells,34326
quire_sb,timed_endpoints,49421
quire_sb,wire_length_um,460246
