name,figure,value
cls_slice,bench_cycles_per_lookup,2
cls_slice,bench_latency_cycles,17
cls_slice,bench_latency_spread_cycles,0
cls_slice,bench_write_completion_cycles,106
cls_slice,cell_area_um2,4289.54
cls_slice,core_area_um2,23699.4
cls_slice,die_area_um2,23699.4
cls_slice,excepted_endpoints,6440
cls_slice,exceptions,14
cls_slice,hold_slack_ns,0.010797
cls_slice,max_delays_ns,0.833
cls_slice,period_ns,0.833
cls_slice,power_mw,40.8609
cls_slice,setup_slack_ns,0.061204
cls_slice,synth_cells,20936
cls_slice,timed_endpoints,19082
cls_slice,wire_length_um,371880
cls_slice_1350,bench_cycles_per_lookup,2
cls_slice_1350,bench_latency_cycles,17
cls_slice_1350,bench_latency_spread_cycles,0
cls_slice_1350,bench_write_completion_cycles,128
cls_slice_1350,cell_area_um2,4229.73
cls_slice_1350,core_area_um2,23699.4
cls_slice_1350,die_area_um2,23699.4
cls_slice_1350,excepted_endpoints,7064
cls_slice_1350,exceptions,14
cls_slice_1350,hold_slack_ns,0.0097
cls_slice_1350,max_delays_ns,2.12
cls_slice_1350,period_ns,0.74
cls_slice_1350,power_mw,45.3711
cls_slice_1350,setup_slack_ns,0.030515
cls_slice_1350,synth_cells,20995
cls_slice_1350,timed_endpoints,19086
cls_slice_1350,wire_length_um,342765
cls_slice_divert,bench_cycles_per_lookup,2
cls_slice_divert,bench_latency_cycles,17
cls_slice_divert,bench_latency_spread_cycles,0
cls_slice_divert,bench_write_completion_cycles,128
cls_slice_divert,cell_area_um2,4322.24
cls_slice_divert,core_area_um2,23699.4
cls_slice_divert,die_area_um2,23699.4
cls_slice_divert,excepted_endpoints,7068
cls_slice_divert,exceptions,14
cls_slice_divert,hold_slack_ns,0.011628
cls_slice_divert,max_delays_ns,2.12
cls_slice_divert,period_ns,0.74
cls_slice_divert,power_mw,45.6939
cls_slice_divert,setup_slack_ns,0.032003
cls_slice_divert,synth_cells,20966
cls_slice_divert,timed_endpoints,19092
cls_slice_divert,wire_length_um,340513
cls_slice_eco,bench_cycles_per_lookup,2
cls_slice_eco,bench_latency_cycles,17
cls_slice_eco,bench_latency_spread_cycles,0
cls_slice_eco,bench_write_completion_cycles,125
cls_slice_eco,cell_area_um2,4304.54
cls_slice_eco,core_area_um2,23699.4
cls_slice_eco,die_area_um2,23699.4
cls_slice_eco,excepted_endpoints,7064
cls_slice_eco,exceptions,14
cls_slice_eco,hold_slack_ns,0.010799
cls_slice_eco,max_delays_ns,0.833
cls_slice_eco,period_ns,0.833
cls_slice_eco,power_mw,40.8541
cls_slice_eco,setup_slack_ns,0.060777
cls_slice_eco,synth_cells,20987
cls_slice_eco,timed_endpoints,19084
cls_slice_eco,wire_length_um,372881
cls_slice_spare,bench_cycles_per_lookup,2
cls_slice_spare,bench_latency_cycles,17
cls_slice_spare,bench_latency_spread_cycles,0
cls_slice_spare,bench_write_completion_cycles,128
cls_slice_spare,cell_area_um2,4322.24
cls_slice_spare,core_area_um2,23699.4
cls_slice_spare,die_area_um2,23699.4
cls_slice_spare,excepted_endpoints,7064
cls_slice_spare,exceptions,14
cls_slice_spare,hold_slack_ns,0.011626
cls_slice_spare,max_delays_ns,2.12
cls_slice_spare,period_ns,0.74
cls_slice_spare,power_mw,45.6929
cls_slice_spare,setup_slack_ns,0.032102
cls_slice_spare,synth_cells,20995
cls_slice_spare,timed_endpoints,19086
cls_slice_spare,wire_length_um,339813
cls_slice_t6,bench_cycles_per_lookup,2
cls_slice_t6,bench_latency_cycles,17
cls_slice_t6,bench_latency_spread_cycles,0
cls_slice_t6,bench_write_completion_cycles,128
cls_slice_t6,cell_area_um2,3484.58
cls_slice_t6,core_area_um2,20891.6
cls_slice_t6,die_area_um2,20891.6
cls_slice_t6,excepted_endpoints,6312
cls_slice_t6,exceptions,14
cls_slice_t6,hold_slack_ns,0.0153
cls_slice_t6,max_delays_ns,2.12
cls_slice_t6,period_ns,0.74
cls_slice_t6,power_mw,40.2112
cls_slice_t6,setup_slack_ns,0.048304
cls_slice_t6,synth_cells,16755
cls_slice_t6,timed_endpoints,16430
cls_slice_t6,wire_length_um,242575
cls_top,bench_cycles_per_lookup,2
cls_top,bench_latency_cycles,17
cls_top,bench_latency_spread_cycles,0
cls_top,bench_write_completion_cycles,106
cls_top,cell_area_um2,691.063
cls_top,core_area_um2,124615
cls_top,die_area_um2,124615
cls_top,excepted_endpoints,936
cls_top,exceptions,14
cls_top,hold_slack_ns,0.010149
cls_top,max_delays_ns,0.833
cls_top,period_ns,0.833
cls_top,power_mw,176.64
cls_top,setup_slack_ns,0.073072
cls_top,synth_cells,2816
cls_top,timed_endpoints,5556
cls_top,wire_length_um,122949
cls_top_1350,bench_cycles_per_lookup,2
cls_top_1350,bench_latency_cycles,17
cls_top_1350,bench_latency_spread_cycles,0
cls_top_1350,bench_write_completion_cycles,128
cls_top_1350,cell_area_um2,698.819
cls_top_1350,core_area_um2,124615
cls_top_1350,die_area_um2,124615
cls_top_1350,excepted_endpoints,936
cls_top_1350,exceptions,14
cls_top_1350,hold_slack_ns,0.007332
cls_top_1350,lookups_per_us,675.676
cls_top_1350,max_delays_ns,2.12
cls_top_1350,period_ns,0.74
cls_top_1350,power_mw,196.091
cls_top_1350,setup_slack_ns,0.051989
cls_top_1350,synth_cells,2784
cls_top_1350,timed_endpoints,5556
cls_top_1350,wire_length_um,122127
cls_top_divert,bench_cycles_per_lookup,2
cls_top_divert,bench_latency_cycles,17
cls_top_divert,bench_latency_spread_cycles,0
cls_top_divert,bench_write_completion_cycles,128
cls_top_divert,cell_area_um2,729.525
cls_top_divert,core_area_um2,124615
cls_top_divert,die_area_um2,124615
cls_top_divert,excepted_endpoints,936
cls_top_divert,exceptions,14
cls_top_divert,hold_slack_ns,0.009999
cls_top_divert,lookups_per_us,675.676
cls_top_divert,max_delays_ns,2.12
cls_top_divert,period_ns,0.74
cls_top_divert,power_mw,197.66
cls_top_divert,setup_slack_ns,0.041616
cls_top_divert,synth_cells,2848
cls_top_divert,timed_endpoints,5556
cls_top_divert,wire_length_um,123619
cls_top_eco,bench_cycles_per_lookup,2
cls_top_eco,bench_latency_cycles,17
cls_top_eco,bench_latency_spread_cycles,0
cls_top_eco,bench_write_completion_cycles,125
cls_top_eco,cell_area_um2,691.063
cls_top_eco,core_area_um2,124615
cls_top_eco,die_area_um2,124615
cls_top_eco,excepted_endpoints,936
cls_top_eco,exceptions,14
cls_top_eco,hold_slack_ns,0.010149
cls_top_eco,max_delays_ns,0.833
cls_top_eco,period_ns,0.833
cls_top_eco,power_mw,176.612
cls_top_eco,setup_slack_ns,0.072699
cls_top_eco,synth_cells,2816
cls_top_eco,timed_endpoints,5556
cls_top_eco,wire_length_um,122949
cls_top_spare,bench_cycles_per_lookup,2
cls_top_spare,bench_latency_cycles,17
cls_top_spare,bench_latency_spread_cycles,0
cls_top_spare,bench_write_completion_cycles,128
cls_top_spare,cell_area_um2,729.525
cls_top_spare,core_area_um2,124615
cls_top_spare,die_area_um2,124615
cls_top_spare,excepted_endpoints,936
cls_top_spare,exceptions,14
cls_top_spare,hold_slack_ns,0.009999
cls_top_spare,lookups_per_us,675.676
cls_top_spare,max_delays_ns,2.12
cls_top_spare,period_ns,0.74
cls_top_spare,power_mw,197.656
cls_top_spare,setup_slack_ns,0.041606
cls_top_spare,synth_cells,2784
cls_top_spare,timed_endpoints,5556
cls_top_spare,wire_length_um,123619
cls_top_t6,bench_cycles_per_lookup,2
cls_top_t6,bench_latency_cycles,17
cls_top_t6,bench_latency_spread_cycles,0
cls_top_t6,bench_write_completion_cycles,128
cls_top_t6,cell_area_um2,679.166
cls_top_t6,core_area_um2,112118
cls_top_t6,die_area_um2,112118
cls_top_t6,excepted_endpoints,936
cls_top_t6,exceptions,14
cls_top_t6,hold_slack_ns,0.009827
cls_top_t6,lookups_per_us,675.676
cls_top_t6,max_delays_ns,2.12
cls_top_t6,period_ns,0.74
cls_top_t6,power_mw,175.553
cls_top_t6,setup_slack_ns,0.038882
cls_top_t6,synth_cells,2848
cls_top_t6,timed_endpoints,5556
cls_top_t6,wire_length_um,114220
