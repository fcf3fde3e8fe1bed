name,figure,value
sce,bench_busy_end_ns,24668.3
sce,bench_busy_start_ns,1292.32
sce,bench_cycles_per_corner,12.746
sce,bench_idle_end_ns,4564.5
sce,bench_idle_start_ns,564.5
sce,bench_small_frames_cycles_per_job,22.777
sce,bench_two_tile_end_ns,10196.3
sce,bench_two_tile_start_ns,354.317
sce,cell_area_um2,3590.34
sce,core_area_um2,141366
sce,die_area_um2,142283
sce,excepted_endpoints,4466
sce,exceptions,43
sce,hold_slack_ns,0.007387
sce,max_delays_ns,1
sce,period_ns,1
sce,power_mw,59.5078
sce,setup_slack_ns,0.021044
sce,synth_cells,16639
sce,timed_endpoints,23440
sce,wire_length_um,375888
sce_tile,bench_busy_end_ns,24668.3
sce_tile,bench_busy_start_ns,1292.32
sce_tile,bench_cycles_per_corner,12.746
sce_tile,bench_idle_end_ns,4564.5
sce_tile,bench_idle_start_ns,564.5
sce_tile,bench_small_frames_cycles_per_job,22.777
sce_tile,bench_two_tile_end_ns,10196.3
sce_tile,bench_two_tile_start_ns,354.317
sce_tile,cell_area_um2,5372.74
sce_tile,core_area_um2,9188.67
sce_tile,die_area_um2,9641
sce_tile,excepted_endpoints,0
sce_tile,exceptions,4
sce_tile,hold_slack_ns,0.010716
sce_tile,period_ns,1
sce_tile,power_mw,2.00355
sce_tile,setup_slack_ns,0.030364
sce_tile,synth_cells,30781
sce_tile,timed_endpoints,28588
sce_tile,wire_length_um,219345
