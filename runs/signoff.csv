name,figure,value
gjk_cluster,bench_cycles,28886
gjk_cluster,bench_johnson_cycles_per_step,12.68
gjk_cluster,bench_lanes,1
gjk_cluster,bench_mqps,20.33
gjk_cluster,bench_steady_end_ns,36498.8
gjk_cluster,bench_steady_start_ns,10816.3
gjk_cluster,cell_area_um2,5773.08
gjk_cluster,core_area_um2,16497.6
gjk_cluster,die_area_um2,17210.5
gjk_cluster,excepted_endpoints,0
gjk_cluster,exceptions,3
gjk_cluster,hold_slack_ns,0.006584
gjk_cluster,period_ns,1.25
gjk_cluster,power_mw,28.0756
gjk_cluster,setup_slack_ns,0.056207
gjk_cluster,synth_cells,30790
gjk_cluster,timed_endpoints,28019
gjk_cluster,wire_length_um,234887
gjk_cluster-900,bench_cycles,28886
gjk_cluster-900,bench_johnson_cycles_per_step,12.72
gjk_cluster-900,bench_lanes,1
gjk_cluster-900,bench_mqps,22.85
gjk_cluster-900,bench_steady_end_ns,32509.3
gjk_cluster-900,bench_steady_start_ns,9662.2
gjk_cluster-900,cell_area_um2,5612.1
gjk_cluster-900,core_area_um2,16497.6
gjk_cluster-900,die_area_um2,17210.5
gjk_cluster-900,excepted_endpoints,0
gjk_cluster-900,exceptions,3
gjk_cluster-900,hold_slack_ns,0.007383
gjk_cluster-900,period_ns,1.111
gjk_cluster-900,power_mw,30.3381
gjk_cluster-900,setup_slack_ns,0.043368
gjk_cluster-900,synth_cells,31739
gjk_cluster-900,timed_endpoints,28019
gjk_cluster-900,wire_length_um,240478
gjk_cluster-lp,bench_cycles,28886
gjk_cluster-lp,bench_johnson_cycles_per_step,12.68
gjk_cluster-lp,bench_lanes,1
gjk_cluster-lp,bench_mqps,20.33
gjk_cluster-lp,bench_steady_end_ns,36498.8
gjk_cluster-lp,bench_steady_start_ns,10816.3
gjk_cluster-lp,cell_area_um2,5363.84
gjk_cluster-lp,core_area_um2,16497.6
gjk_cluster-lp,die_area_um2,17210.5
gjk_cluster-lp,excepted_endpoints,0
gjk_cluster-lp,exceptions,3
gjk_cluster-lp,hold_slack_ns,0.006978
gjk_cluster-lp,period_ns,1.25
gjk_cluster-lp,power_mw,18.2654
gjk_cluster-lp,setup_slack_ns,0.057912
gjk_cluster-lp,synth_cells,29682
gjk_cluster-lp,timed_endpoints,28055
gjk_cluster-lp,wire_length_um,228675
gjk_cluster-narrow,bench_cycles,28886
gjk_cluster-narrow,bench_johnson_cycles_per_step,12.68
gjk_cluster-narrow,bench_lanes,1
gjk_cluster-narrow,bench_mqps,20.33
gjk_cluster-narrow,bench_steady_end_ns,36498.8
gjk_cluster-narrow,bench_steady_start_ns,10816.3
gjk_cluster-narrow,cell_area_um2,5725.3
gjk_cluster-narrow,core_area_um2,15466.5
gjk_cluster-narrow,die_area_um2,16155.1
gjk_cluster-narrow,excepted_endpoints,0
gjk_cluster-narrow,exceptions,3
gjk_cluster-narrow,hold_slack_ns,0.005994
gjk_cluster-narrow,period_ns,1.25
gjk_cluster-narrow,power_mw,28.0505
gjk_cluster-narrow,setup_slack_ns,0.05117
gjk_cluster-narrow,synth_cells,30790
gjk_cluster-narrow,timed_endpoints,28019
gjk_cluster-narrow,wire_length_um,232381
gjk_top,bench_cycles,28886
gjk_top,bench_johnson_cycles_per_step,12.68
gjk_top,bench_lanes,1
gjk_top,bench_mqps,20.33
gjk_top,bench_steady_end_ns,36498.8
gjk_top,bench_steady_start_ns,10816.3
gjk_top,cell_area_um2,3764.26
gjk_top,core_area_um2,183562
gjk_top,die_area_um2,183562
gjk_top,excepted_endpoints,252
gjk_top,exceptions,12
gjk_top,hold_slack_ns,0.016923
gjk_top,max_delays_ns,1.25
gjk_top,mqps_per_lane,20.33
gjk_top,period_ns,1.25
gjk_top,power_mw,234.397
gjk_top,setup_slack_ns,0.222119
gjk_top,synth_cells,12865
gjk_top,timed_endpoints,23932
gjk_top,wire_length_um,276667
gjk_top-900,bench_cycles,28886
gjk_top-900,bench_johnson_cycles_per_step,12.72
gjk_top-900,bench_lanes,1
gjk_top-900,bench_mqps,22.85
gjk_top-900,bench_steady_end_ns,32509.3
gjk_top-900,bench_steady_start_ns,9662.2
gjk_top-900,cell_area_um2,3506.17
gjk_top-900,core_area_um2,183562
gjk_top-900,die_area_um2,183562
gjk_top-900,excepted_endpoints,252
gjk_top-900,exceptions,12
gjk_top-900,hold_slack_ns,0.018659
gjk_top-900,max_delays_ns,1.111
gjk_top-900,mqps_per_lane,22.85
gjk_top-900,period_ns,1.111
gjk_top-900,power_mw,253.252
gjk_top-900,setup_slack_ns,0.045843
gjk_top-900,synth_cells,12855
gjk_top-900,timed_endpoints,23932
gjk_top-900,wire_length_um,266201
gjk_top-eco,bench_cycles,28887
gjk_top-eco,bench_johnson_cycles_per_step,13.52
gjk_top-eco,bench_lanes,1
gjk_top-eco,bench_mqps,20.33
gjk_top-eco,bench_steady_end_ns,36500
gjk_top-eco,bench_steady_start_ns,10817.5
gjk_top-eco,cell_area_um2,3453.96
gjk_top-eco,core_area_um2,183562
gjk_top-eco,die_area_um2,183562
gjk_top-eco,excepted_endpoints,252
gjk_top-eco,exceptions,12
gjk_top-eco,hold_slack_ns,0.012377
gjk_top-eco,max_delays_ns,1.25
gjk_top-eco,mqps_per_lane,20.33
gjk_top-eco,period_ns,1.25
gjk_top-eco,power_mw,233.136
gjk_top-eco,setup_slack_ns,0.17881
gjk_top-eco,synth_cells,12929
gjk_top-eco,timed_endpoints,23932
gjk_top-eco,wire_length_um,263943
gjk_top-lp,bench_cycles,28886
gjk_top-lp,bench_johnson_cycles_per_step,12.68
gjk_top-lp,bench_lanes,1
gjk_top-lp,bench_mqps,20.33
gjk_top-lp,bench_steady_end_ns,36498.8
gjk_top-lp,bench_steady_start_ns,10816.3
gjk_top-lp,cell_area_um2,3509.39
gjk_top-lp,core_area_um2,183562
gjk_top-lp,die_area_um2,183562
gjk_top-lp,excepted_endpoints,252
gjk_top-lp,exceptions,12
gjk_top-lp,hold_slack_ns,0.0187
gjk_top-lp,max_delays_ns,1.25
gjk_top-lp,mqps_per_lane,20.33
gjk_top-lp,period_ns,1.25
gjk_top-lp,power_mw,155.597
gjk_top-lp,setup_slack_ns,0.09743
gjk_top-lp,synth_cells,12865
gjk_top-lp,timed_endpoints,23932
gjk_top-lp,wire_length_um,278628
gjk_top-narrow,bench_cycles,28886
gjk_top-narrow,bench_johnson_cycles_per_step,12.68
gjk_top-narrow,bench_lanes,1
gjk_top-narrow,bench_mqps,20.33
gjk_top-narrow,bench_steady_end_ns,36498.8
gjk_top-narrow,bench_steady_start_ns,10816.3
gjk_top-narrow,cell_area_um2,3683
gjk_top-narrow,core_area_um2,174331
gjk_top-narrow,die_area_um2,174331
gjk_top-narrow,excepted_endpoints,252
gjk_top-narrow,exceptions,12
gjk_top-narrow,hold_slack_ns,0.016784
gjk_top-narrow,max_delays_ns,1.25
gjk_top-narrow,mqps_per_lane,20.33
gjk_top-narrow,period_ns,1.25
gjk_top-narrow,power_mw,234.08
gjk_top-narrow,setup_slack_ns,0.218693
gjk_top-narrow,synth_cells,12865
gjk_top-narrow,timed_endpoints,23932
gjk_top-narrow,wire_length_um,272058
gjk_top-narrow-eco,bench_cycles,28887
gjk_top-narrow-eco,bench_johnson_cycles_per_step,13.52
gjk_top-narrow-eco,bench_lanes,1
gjk_top-narrow-eco,bench_mqps,20.33
gjk_top-narrow-eco,bench_steady_end_ns,36500
gjk_top-narrow-eco,bench_steady_start_ns,10817.5
gjk_top-narrow-eco,cell_area_um2,3430.28
gjk_top-narrow-eco,core_area_um2,174331
gjk_top-narrow-eco,die_area_um2,174331
gjk_top-narrow-eco,excepted_endpoints,252
gjk_top-narrow-eco,exceptions,12
gjk_top-narrow-eco,hold_slack_ns,0.009884
gjk_top-narrow-eco,max_delays_ns,1.25
gjk_top-narrow-eco,mqps_per_lane,20.33
gjk_top-narrow-eco,period_ns,1.25
gjk_top-narrow-eco,power_mw,233.354
gjk_top-narrow-eco,setup_slack_ns,0.166606
gjk_top-narrow-eco,synth_cells,12929
gjk_top-narrow-eco,timed_endpoints,23932
gjk_top-narrow-eco,wire_length_um,263283
