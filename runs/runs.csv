run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
synth_tile_n1,sce_tile,synth,,,,,,7286,60024,5fcd1b3
synth_tile_n2,sce_tile,synth,,,,,,8401,70135,5fcd1b3
synth_tile_n3,sce_tile,synth,,,,,,9545,80221,5fcd1b3
synth_tile_n4,sce_tile,synth,,,,,,10732,90786,5fcd1b3
synth_top,sce,synth,,,,,,2321,15938,5fcd1b3
place_top_ring_east,sce,place,-486.7,-86660.3,38.7,,,,17467,46f282c
place_top_weights,sce,place,-604.1,-106230.8,39.3,,,,17840,46f282c
place_top_ring_middle,sce,place,-185.7,-13786.5,37.9,0,,2888,17839,46f282c
tile_run1_gpl,sce_tile,gpl,-651.2,-279434.0,18.2,,,9752,80962,5fcd1b3
tile_run2,sce_tile,place,-6.2,-25.4,18.3,,,6013,40369,e43756f
tile_run3,sce_tile,place,-3.9,-5.9,18.2,,,5884,39545,e43756f
tile_run4,sce_tile,place,-2.8,-4.9,18.2,,,5833,38813,e43756f
tile_run5,sce_tile,place,-7.3,-17.0,18.4,0,,5661,36954,01c6ce7
tile_run5_groute,sce_tile,groute,-49.2,-2089.5,,0,,5661,36954,01c6ce7
tile_n1_place,sce_tile,place,4.3,0.0,18.2,,,4821,28525,800574b
top_spine_registers_place,sce,place,42.0,0.0,36.6,,,,17931,2c9956c
tile_cts_chains_by_place,sce_tile,cts,31.7,0.0,13.7,,,5667,36811,2238a58
tile_grt_chains_by_place,sce_tile,groute,-15.6,-15.6,-9.5,0,,5667,36811,2238a58
tile_cts_chains_by_leaf,sce_tile,cts,41.6,0.0,14.4,,,5362,32638,2238a58
tile_grt_repair,sce_tile,groute,1.0,0.0,15.0,0,,5371,32758,2238a58
tile_route_stock_adjust,sce_tile,droute_stopped,,,,,17929,5371,32758,2238a58
tile_grt_adjusted,sce_tile,groute,1.5,0.0,13.4,0,,5375,32806,ea09600
tile_cts_gates_on_scan_mode,sce_tile,cts,55.2,0.0,14.6,,,5361,32560,8f8b292
tile_grt_clock_m3,sce_tile,groute,-6.2,-6.6,-72.3,0,,5416,33313,8f8b292
tile_grt_clock_m4,sce_tile,groute,-0.1,-0.1,-101.4,0,,5407,33188,ef403bd
tile_route_decaps_first,sce_tile,droute_stopped,,,,,14606,5407,33188,ef403bd
top_cts_chain9_interim_views,sce,cts_stopped,,,,,,,,2238a58
top_cts_one_buffer_interim_views,sce,cts,-604.7,-6166.2,19.8,,,82399,23134,ea09600
top_cts_reset_release_interim_views,sce,cts,-581.5,-967.9,17.4,,,82369,23010,8f8b292
top_grt_interim_views,sce,groute,-549.3,-912.9,19.8,0,,82391,23304,ef403bd
tile_cts_rebuilt,sce_tile,cts,20.1,0.0,14.8,,,5369,32660,dcd1e4f
tile_grt_rebuilt,sce_tile,groute,1.4,0.0,-8.0,0,,5386,32888,dcd1e4f
top_cts_rebuilt_interim_views,sce,cts,-651.4,-1340.7,17.1,,,82423,23795,dcd1e4f
top_grt_rebuilt_interim_views,sce,groute,-462.0,-873.3,19.9,0,,82438,23982,dcd1e4f
tile_place_core55,sce_tile,place,112.0,0.0,18.2,,,5015,30215,005a29d
tile_cts_core55,sce_tile,cts,30.6,0.0,14.8,,,5373,32741,005a29d
tile_grt_core55,sce_tile,groute,9.9,0.0,-7.6,0,,5419,33374,005a29d
top_place_tile_core55,sce,place,-94.3,-302.7,35.9,,,85732,17846,005a29d
top_cts_tile_core55_interim_views,sce,cts,-572.4,-906.0,17.1,,,86277,23120,005a29d
top_grt_tile_core55_interim_views,sce,groute,-525.3,-867.2,19.7,0,,86314,23612,005a29d
tile_route_core55,sce_tile,signoff,31.5,0.0,12.0,0,0,5419,33374,005a29d
top_route_tile_core55_interim_views,sce,signoff,-8.3,-8.3,-50.6,0,2,,,005a29d
top_cts_trunk,sce,cts,-596.3,-887.2,19.8,,,86220,21652,be75586
top_grt_trunk,sce,groute,-557.1,-803.8,14.6,0,,86239,21887,be75586
top_route_trunk,sce,signoff,27.6,0.0,-30.4,0,0,,21873,7aec848
tile_grt_repair_routed,sce_tile,groute,11.4,0.0,-7.6,0,,5424.4,33410,b2c1eb6
tile_route_eco_12_threads,sce_tile,signoff,32.8,0.0,11.5,0,0,5424.4,33410,9ca369c
top_cts_trunk_pin_buffers,sce,cts,-557.3,-1176.2,19.9,,,86233.3,21769,5eeb39a
top_grt_full_reroute,sce,groute,-577.1,-1041.8,5.6,0,,86245.3,21915,7582426
top_grt_clock_m6,sce,groute,-578.2,-1201.2,4.5,0,,86258.7,22064,e568bd9
top_grt_clock_m6_setup_again,sce,groute,-578.1,-1209.8,10.5,0,,86259.1,22066,e568bd9
top_grt_aim_earliest_m4,sce,groute,-576.2,-970.1,0.8,0,,86243.4,21891,e568bd9
top_grt_aim_earliest_m6,sce,groute,-577.3,-940.1,11.6,0,,86243.7,21896,3d010f6
top_grt_leaf_moves,sce,groute,-559.5,-799.4,9.5,0,,86244.3,21893,10a3674
top_grt_local_buffers,sce,groute,-576.0,-996.9,3.5,0,,86244.7,21896,202172c
top_route_leaf_buffers,sce,signoff,20.2,0.0,-0.5,0,0,,,202172c
top_eco_hold,sce,eco,20.2,0.0,2.2,,,,21897,ea89a92
tile_grt_icgx2,sce_tile,groute,9.2,0.0,13.6,0,,,32796,55ede64
tile_signoff_icgx2,sce_tile,signoff,35.1,0.0,13.4,0,0,5383.4,32796,55ede64
top_grt_trunk_ndr,sce,groute,-594.6,-1233.8,-0.0,0,,86237.3,21859,bb4d087
top_signoff_trunk_ndr,sce,signoff,37.2,0.0,8.6,0,18,,21860,bb4d087
top_eco_trunk_spacing,sce,eco,,,7.7,,,,21707,346ade6
top_signoff_trunk_spacing,sce,signoff,23.9,0.0,7.7,0,0,,21707,346ade6
top_flat_trunk_spacing,sce,flat,-7.6,-7.7,7.7,,,,,346ade6
tile_route_first_pass_probe,sce_tile,route,,,,,12518,,32796,55ede64
top_grt_views_slew_tables,sce,groute,-551.2,-1137.4,19.2,0,,86215.8,21591,2bbebcc
top_grt_views_cap160,sce,groute,-526.1,-1212.3,7.9,0,,86250.2,21817,fa0c078
top_grt_repair_order_probe,sce,groute,-526.2,-806.2,16.3,0,,86250.5,21823,fa0c078
top_grt_resistance_probe,sce,groute,-391.1,-681.6,19.8,0,,86240.0,21793,fa0c078
top_grt_kept_registers,sce,groute,-400.7,-652.0,20.0,0,,86330.8,22945,27d5222
top_grt_boundary,sce,groute,-406.0,-649.3,20.0,0,,86332.3,22954,fe4e22e
top_signoff_boundary,sce,signoff,32.8,0.0,7.1,0,0,,22940,fe4e22e
top_flat_boundary,sce,flat,32.8,0.0,5.1,,,,,fe4e22e
clean_tile_grt,sce_tile,groute,4.3,0.0,-4.7,0,,5376.5,32707,0705599
clean_tile_eco_route,sce_tile,eco,,,-2.1,,1,,32709,0705599
clean_tile_eco_no_caps,sce_tile,signoff,12.5,0.0,1.8,0,3,5376.7,32709,c58e89d
clean_tile_signoff_end_caps,sce_tile,signoff,12.5,0.0,1.8,0,0,5376.7,32709,71a584f
clean_tile_eco_hold5,sce_tile,eco,,,,,11,,32716,3990388
clean_tile_signoff_record,sce_tile,signoff,12.5,0.0,1.8,0,0,5376.7,32709,f0b38d8
clean_top_signoff_record,sce,signoff,32.6,0.0,10.8,0,0,3597.9,23047,16b16a7
clean_flat_timing,sce,flat,12.4,0.0,1.8,,,,,16b16a7
tile_grt_no_clock_ndr,sce_tile,groute,4.2,0.0,14.2,0,,5374.1,32692,6f0e90f
tile_signoff_no_clock_ndr,sce_tile,signoff,8.7,0.0,11.7,0,0,5374.1,32692,6f0e90f
release11_tile_signoff_record,sce_tile,signoff,8.7,0.0,11.7,0,0,5374.1,32692,9828cbf
release11_top_signoff_record,sce,signoff,42.1,0.0,3.7,0,0,3563.4,22701,9828cbf
release11_flat_timing,sce,flat,8.7,0.0,3.7,,,,,9828cbf
tile_grt_6_threads,sce_tile,groute,8.6,0.0,15.0,0,,5372.3,32667,9828cbf
core_reset_tile_grt,sce_tile,groute,9.3,0.0,14.7,0,,5372.7,32673,fd3cd11
core_reset_tile_signoff_record,sce_tile,signoff,30.4,0.0,10.7,0,0,5372.7,32673,fd3cd11
core_reset_top_grt,sce,groute,-422.4,-489.8,17.5,0,,86345.8,23001,fd3cd11
core_reset_top_route,sce,route,-212.4,-245.3,-9.6,0,,137783.4,1792135,fd3cd11
core_reset_top_eco_start,sce,eco,-361.6,-420.8,-3.8,0,,137783.4,1792135,fd3cd11
core_reset_top_signoff_record,sce,signoff,30.0,0.0,-3.8,0,0,3599.9,22987,7090863
core_reset_flat_timing,sce,flat,30.3,0.0,-3.8,,,,,7090863
vt_swap_top_eco,sce,eco,-361.6,-420.8,4.3,0,,137783.4,1792135,ea7f982
vt_swap_top_signoff_record,sce,signoff,30.0,0.0,4.3,0,0,3599.9,22987,ea7f982
vt_swap_flat_timing,sce,flat,30.3,0.0,4.3,,,,,ea7f982
egress_reset_top_grt,sce,groute,-408.8,-516.7,20.0,0,,86336.2,22998,8af464e
egress_reset_top_route,sce,route,-203.9,-249.1,-12.0,0,0,137783.4,1792436,8af464e
egress_reset_top_eco,sce,eco,-384.7,-477.2,7.4,0,,137783.4,1792436,8f9817b
egress_reset_top_signoff_record,sce,signoff,21.0,0.0,7.4,0,0,3590.3,22984,8f9817b
egress_reset_flat_timing,sce,flat,21.0,0.0,7.4,,,,,8f9817b
