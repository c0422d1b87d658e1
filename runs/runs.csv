run,record,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
01,01_first_placement,global placement,62.9,0.0,-10.1,not run,not routed,6202.3,42871
02,02_lvt_flops,global placement,-80.3,-294.5,-10.2,not run,not routed,6159.2,43180
03,03_first_route,global placement,-20.3,-36.1,-11.6,11,not routed,6158.8,43069
04,03_first_route,global placement,-34.5,-97.9,-12.2,not run,not routed,6162.4,43099
05,04_bank_supply,global placement,-33.2,-89.6,-12.2,68,not routed,,
06,04_bank_supply,global placement,-34.4,-94.1,-12.2,91,not routed,6162.4,43099
07,05_pin_spread,global placement,-51.8,-199.0,-10.4,29,not routed,6163.7,43102
08,06_counter_margin,global placement,17.0,0.0,-10.2,29,not routed,6194.4,42836
09,06_counter_margin,global placement,18.0,0.0,-9.8,14,not routed,6196.8,42868
10,07_entries_56,global placement,6.8,0.0,-10.1,32,not routed,6908.6,48192
11,08_clock_tree,global route,43.3,0.0,15.0,10,not routed,7971.4,59659
12,08_clock_tree,global route,73.3,0.0,14.9,7,136,7921.5,58923
13,09_global_route,global route,88.4,0.0,15.0,2,not routed,7922.4,58791
14,10_routed,clock tree,49.1,0.0,14.9,not run,not routed,7835.2,58331
14,10_routed,global route,28.6,0.0,15.0,4,not routed,7967.8,59480
14,10_routed,detailed route (extracted),57.3,0.0,8.8,4,0,7967.8,59480
15,11_bank_supply,detailed route (extracted),84.8,0.0,2.9,6,0,7964.2,59087
16,11_bank_supply,detailed route (extracted),85.0,0.0,6.2,2,0,8267.7,63033
17,12_bank_grid,clock tree,34.0,0.0,14.9,not run,not routed,7813.4,57907
17,12_bank_grid,global route,27.0,0.0,15.0,2,not routed,7906.2,58542
17,12_bank_grid,detailed route (extracted),32.8,0.0,9.7,2,0,7906.2,58542
18,12_bank_grid,detailed route (extracted),34.0,0.0,5.1,6,0,7932.2,59193
14,13_first_signoff,sign-off,70.0,0.0,7.4,4,0,7794.9,59480
17,14_signoff_pass,sign-off,41.4,0.0,11.0,2,0,7733.3,58542
19,15_scan_by_leaf,clock tree,44.1,0.0,15.0,not run,not routed,7651.9,55648
19,15_scan_by_leaf,global route,38.9,0.0,15.0,9,not routed,7736.5,56199
19,15_scan_by_leaf,detailed route (extracted),41.1,0.0,-0.8,9,0,7736.5,56199
20,15_scan_by_leaf,clock tree,39.1,0.0,15.0,not run,not routed,7637.4,55646
20,15_scan_by_leaf,global route,98.9,0.0,15.0,6,not routed,7730.0,56057
20,15_scan_by_leaf,detailed route (extracted),106.2,0.0,1.0,6,0,7730.0,56057
21,16_final_drop_layout,global placement,27.6,0.0,-10.8,not run,not routed,8049.1,56347
21,16_final_drop_layout,global route,72.5,0.0,14.7,108,not routed,9166.5,68930
22,16_final_drop_layout,clock tree,36.3,0.0,14.8,not run,not routed,8855.4,65356
22,16_final_drop_layout,global route,14.2,0.0,15.0,88,not routed,8919.8,65989
22,16_final_drop_layout,detailed route (extracted),20.0,0.0,11.5,88,0,8919.8,65989
20,17_signoff_both,sign-off,111.2,0.0,2.9,6,0,7557.2,56057
22,17_signoff_both,sign-off,29.9,0.0,7.1,88,0,8746.9,65989
23,18_merge_in_write_cycle,global placement,-30.5,-54.6,-10.5,not run,not routed,7387.8,51429
23,18_merge_in_write_cycle,global route,26.8,0.0,15.0,39,not routed,8198.8,59564
23,18_merge_in_write_cycle,detailed route (extracted),49.3,0.0,13.1,39,0,8198.8,59564
23,18_merge_in_write_cycle,sign-off,62.4,0.0,11.4,39,0,8026.0,59564
24,19_spare_cells,detailed route (extracted),35.8,0.0,12.2,42,0,8302.2,60637
25,19_spare_cells,detailed route (extracted),52.3,0.0,12.4,27,0,8369.4,61744
25,19_spare_cells,sign-off (slack only),56.7,0.0,11.0,27,not run,not run,61744
26,19_spare_cells,detailed route (extracted),48.5,0.0,12.0,26,0,8350.2,60969
27,19_spare_cells,detailed route (extracted),89.6,0.0,10.7,47,0,8382.2,61749
28,19_spare_cells,global route,89.7,0.0,14.1,38,not routed,8377.0,61165
28,19_spare_cells,detailed route (extracted),101.7,0.0,11.6,38,0,8377.0,61165
28,19_spare_cells,sign-off,113.0,0.0,9.1,38,0,8204.2,61165
29,19_spare_cells,detailed route (extracted),103.7,0.0,15.0,34,0,8651.0,65059
29,19_spare_cells,sign-off (slack only),113.0,0.0,10.7,34,not run,not run,65059
30,20_combine_off_eco,detailed route (extracted),68.1,0.0,11.6,not run,0,8377.0,61165
31,20_combine_off_eco,equivalence (sign-off),not run,not run,not run,not run,not run,8377.0,61165
32,21_clock_schedule,clock tree,39.1,0.0,15.0,not run,not routed,7327.5,52224
32,21_clock_schedule,global route,37.2,0.0,15.0,9,not routed,7427.4,52938
33,21_clock_schedule,clock tree,12.4,0.0,14.6,not run,not routed,7340.9,52664
34,21_clock_schedule,clock tree,5.4,0.0,14.9,not run,not routed,7333.7,52241
35,21_clock_schedule,clock tree,28.5,0.0,15.0,not run,not routed,not recorded,not recorded
36,21_clock_schedule,clock tree,26.6,0.0,15.0,not run,not routed,not recorded,not recorded
37,21_clock_schedule,detailed route (extracted),37.8,0.0,10.8,14,0,7311.8,52592
38,21_clock_schedule,detailed route (extracted),117.8,0.0,9.2,8,0,7440.0,54105
39,21_clock_schedule,detailed route (extracted),116.6,0.0,9.2,18,0,7371.9,52962
40,21_clock_schedule,hold repair on the routed layout,116.7,0.0,14.0,18,0,not recorded,not recorded
41,21_clock_schedule,detailed route (extracted),66.0,0.0,14.0,18,0,7341.6,52604
42,21_clock_schedule,detailed route (extracted),81.7,0.0,14.0,20,0,7374.3,52726
38,21_clock_schedule,"detailed route (extracted), final drop",64.6,0.0,10.9,35,0,8060.2,58608
39,21_clock_schedule,"detailed route (extracted), final drop",66.1,0.0,10.5,not recorded,0,7989.7,57398
41,21_clock_schedule,"detailed route (extracted), final drop",51.9,0.0,12.0,55,0,7952.3,56806
41,21_clock_schedule,"detailed route (extracted), final drop at 75 ps",94.5,0.0,13.3,79,0,7961.9,57165
42,21_clock_schedule,"detailed route (extracted), final drop",90.6,0.0,13.3,57,0,7967.2,57225
42,21_clock_schedule,"metal-only change (extracted), quire_sb_wc_eco1",58.3,0.0,13.3,not run,0,7967.2,57225
43,22_speed_grade,"global route, grade's clock on the final drop's RTL without the change (discarded)",26.1,0.0,10.1,52,not routed,8080.6,58708
43,22_speed_grade,"global route, as above, M2/M4/M6 adjusted to 0 by region over the banks",not read,not read,not read,1615,not routed,not read,not read
43,22_speed_grade,"global route, as above, M6 at 0.15",24.1,0.0,not read,8,not routed,not read,not read
44,22_speed_grade,"global placement, quire_sb_wc_1150",-262.7,-89720.7,-10.4,not run,not routed,7660.7,53646
44,22_speed_grade,"clock tree, quire_sb_wc_1150",-7.1,-17.5,10.1,not run,not routed,8056.5,58152
44,22_speed_grade,"global route, quire_sb_wc_1150 (M6 at 0.15)",4.2,0.0,10.0,7,not routed,8124.0,58940
44,22_speed_grade,"detailed route (extracted), quire_sb_wc_1150",15.5,0.0,14.0,7,0,8139.9,59212
45,22_speed_grade,"global route of run 44's tree, stock M6 adjustment",not read,not read,not read,43,not routed,not read,not read
46,23_reset_entry,"detailed route (extracted), quire_sb_wc_1150, test_mode timed into the gated outputs",-521.8,-2618.4,7.4,not read,not read,8130.4,59284
47,23_reset_entry,"global placement, quire_sb_wc_1150",-113.3,-85661.3,-8.7,not run,not routed,7721.1,54151
47,23_reset_entry,"clock tree, quire_sb_wc_1150",21.1,0.0,10.0,not run,not routed,8075.6,58293
47,23_reset_entry,"global route, quire_sb_wc_1150",32.3,0.0,10.0,6,not routed,8130.8,59301
47,23_reset_entry,"detailed route (extracted), quire_sb_wc_1150",46.4,0.0,13.9,6,0,8143.6,59521
48,23_reset_entry,"metal-only change, quire_sb_wc_eco2 (sign-off slack)",62.5,0.0,13.2,no route,0,7967.2,57225
49,23_reset_entry,"clock tree, quire_sb_wc_1150, two port buffers put back, not held",34.9,0.0,10.0,not run,not routed,8115.5,58594
49,23_reset_entry,"global route, quire_sb_wc_1150",27.9,0.0,10.2,3,not routed,8180.1,59398
49,23_reset_entry,"detailed route (extracted), quire_sb_wc_1150",43.5,0.0,12.1,3,0,8192.7,59614
50,23_reset_entry,"clock tree, quire_sb_wc_1150, two port buffers put back and held",-18.0,-2247.5,10.0,not run,not routed,8113.9,59061
50,23_reset_entry,"global route, quire_sb_wc_1150",14.4,0.0,10.0,11,not routed,8260.1,60610
50,23_reset_entry,"detailed route (extracted), quire_sb_wc_1150",31.4,0.0,13.2,11,0,8273.0,60831
51,23_reset_entry,"routed hold repair, quire_sb_wc_1150, bank inputs to 18 ps",30.3,not read,14.0,11,not read,not read,not read
52,24_reset_entry_rtl,"global placement, quire_sb_wc, second stage of the readies on the core synchronizer's first stage",not read,-2439.7,-8.3,not run,not routed,not read,not read
53,24_reset_entry_rtl,"global placement, quire_sb, rising-edge readies' synchronizer",60.7,0.0,-8.2,not run,not routed,7033.0,48861
53,24_reset_entry_rtl,"detailed route (extracted), quire_sb",101.8,0.0,8.8,12,0,7374.3,53071
53,24_reset_entry_rtl,"global placement, quire_sb_wc, rising-edge readies' synchronizer",-87.3,-433.8,-8.3,not run,not routed,7693.4,54382
53,24_reset_entry_rtl,"detailed route (extracted), quire_sb_wc",122.9,0.0,13.8,66,0,8191.7,59595
53,24_reset_entry_rtl,"global placement, quire_sb_wc_1150, rising-edge readies' synchronizer",-171.3,-126735.6,-8.5,not run,not routed,7826.0,55168
53,24_reset_entry_rtl,"detailed route (extracted), quire_sb_wc_1150",60.1,0.0,14.0,5,0,8378.0,61307
54,24_reset_entry_rtl,"ECO, quire_sb_wc_eco1 on run 53, first mapping (equivalence refused stage_lookup_q)",not read,not read,not read,66,not read,8191.7,59595
55,24_reset_entry_rtl,"ECO, quire_sb_wc_eco1 on run 53, second mapping (frozen 8 of 8, equivalence 6 of 6)",122.9,0.0,13.8,66,0,8191.7,59595
56,24_reset_entry_rtl,"detailed route (extracted), quire_sb_wc, falling-edge stage as a scan cell, scratch checkout",-31.5,-31.5,12.1,45,0,8170.0,59309
57,24_reset_entry_rtl,"global placement, quire_sb",53.2,0.0,-10.4,not run,not routed,6922.6,47495
57,24_reset_entry_rtl,"clock tree, quire_sb",59.2,0.0,10.0,not run,not routed,7301.2,51441
57,24_reset_entry_rtl,"global route, quire_sb",51.2,0.0,10.0,9,not routed,7353.6,51905
57,24_reset_entry_rtl,"detailed route (extracted), quire_sb",56.5,0.0,13.0,9,0,7370.2,52189
57,24_reset_entry_rtl,"global placement, quire_sb_wc",-16.9,-126.1,-10.7,not run,not routed,7505.9,52568
57,24_reset_entry_rtl,"clock tree, quire_sb_wc",86.2,0.0,9.8,not run,not routed,7948.5,56902
57,24_reset_entry_rtl,"global route, quire_sb_wc",93.1,0.0,10.0,45,not routed,7968.2,57542
57,24_reset_entry_rtl,"detailed route (extracted), quire_sb_wc",109.7,0.0,12.7,45,0,7984.7,57824
57,24_reset_entry_rtl,"global placement, quire_sb_wc_1150",-191.0,-141973.3,-10.6,not run,not routed,7622.0,53142
57,24_reset_entry_rtl,"clock tree, quire_sb_wc_1150",21.2,0.0,10.0,not run,not routed,8080.8,58284
57,24_reset_entry_rtl,"global route, quire_sb_wc_1150",28.7,0.0,10.2,16,not routed,8141.3,59236
57,24_reset_entry_rtl,"detailed route (extracted), quire_sb_wc_1150",37.4,0.0,13.4,16,0,8157.0,59505
58,24_reset_entry_rtl,"ECO, quire_sb_wc_eco1 on run 57 (frozen 8 of 8, equivalence 6 of 6)",104.0,0.0,12.7,45,0,7984.7,57824
59,25_grade_shift_hold,"shift-mode hold repair on run 57's route (extracted), quire_sb_wc_1150",37.4,0.0,13.4,16,0,8157.1,59507
60,26_scan_head_mode_hold,"global placement, quire_sb",-2.9,-2.9,-10.3,not run,not routed,6930.4,47638
60,26_scan_head_mode_hold,"clock tree, quire_sb",61.7,0.0,10.0,not run,not routed,7268.5,51435
60,26_scan_head_mode_hold,"global route, quire_sb",55.4,0.0,10.1,32,not routed,7325.5,52187
60,26_scan_head_mode_hold,"detailed route with the routed hold repair in both modes (extracted), quire_sb",62.1,0.0,12.9,32,0,7343.0,52487
60,26_scan_head_mode_hold,"global placement, quire_sb_wc",-77.3,-257.5,-10.8,not run,not routed,7501.0,52483
60,26_scan_head_mode_hold,"clock tree, quire_sb_wc",80.0,0.0,10.0,not run,not routed,7942.8,56673
60,26_scan_head_mode_hold,"global route, quire_sb_wc",87.4,0.0,10.0,163,not routed,7968.7,57100
60,26_scan_head_mode_hold,"detailed route with the routed hold repair in both modes (extracted), quire_sb_wc",98.5,0.0,14.0,163,0,7995.3,57556
60,26_scan_head_mode_hold,"global placement, quire_sb_wc_1150",-249.1,-190983.4,-11.0,not run,not routed,7598.2,52734
60,26_scan_head_mode_hold,"clock tree, quire_sb_wc_1150",-2.2,-4.3,10.0,not run,not routed,8160.7,59765
60,26_scan_head_mode_hold,"global route, quire_sb_wc_1150",25.4,0.0,10.1,9,not routed,8203.8,60362
60,26_scan_head_mode_hold,"detailed route with the routed hold repair in both modes (extracted), quire_sb_wc_1150",33.0,0.0,13.0,9,0,8218.7,60617
61,26_scan_head_mode_hold,"ECO, quire_sb_wc_eco1 on run 60",82.1,0.0,14.0,163,0,7995.3,57556
