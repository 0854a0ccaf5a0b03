name,figure,value
gjk_cluster,bench_cycles,28887
gjk_cluster,bench_johnson_cycles_per_step,13.52
gjk_cluster,bench_lanes,1
gjk_cluster,bench_mqps,20.33
gjk_cluster,bench_steady_end_ns,36500
gjk_cluster,bench_steady_start_ns,10817.5
gjk_cluster,cell_area_um2,5515.82
gjk_cluster,core_area_um2,16497.6
gjk_cluster,die_area_um2,17210.5
gjk_cluster,excepted_endpoints,0
gjk_cluster,exceptions,3
gjk_cluster,hold_slack_ns,0.007933
gjk_cluster,period_ns,1.25
gjk_cluster,power_mw,27.8368
gjk_cluster,setup_slack_ns,0.056891
gjk_cluster,synth_cells,29287
gjk_cluster,timed_endpoints,27741
gjk_cluster,wire_length_um,229979
gjk_top,bench_cycles,28887
gjk_top,bench_johnson_cycles_per_step,13.52
gjk_top,bench_lanes,1
gjk_top,bench_mqps,20.33
gjk_top,bench_steady_end_ns,36500
gjk_top,bench_steady_start_ns,10817.5
gjk_top,cell_area_um2,3165.57
gjk_top,core_area_um2,183562
gjk_top,die_area_um2,183562
gjk_top,excepted_endpoints,252
gjk_top,exceptions,12
gjk_top,hold_slack_ns,0.006762
gjk_top,max_delays_ns,1.25
gjk_top,mqps_per_lane,20.33
gjk_top,period_ns,1.25
gjk_top,power_mw,231.836
gjk_top,setup_slack_ns,0.25294
gjk_top,synth_cells,12864
gjk_top,timed_endpoints,23932
gjk_top,wire_length_um,260459
