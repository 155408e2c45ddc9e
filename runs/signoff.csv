name,figure,value
ardmore_ecs,bench_data_latency_cycles,3
ardmore_ecs,bench_ingest_beats_per_cycle,0.9878
ardmore_ecs,bench_parity_latency_cycles,5
ardmore_ecs,cell_area_um2,6654.95
ardmore_ecs,core_area_um2,57578.3
ardmore_ecs,die_area_um2,58658.5
ardmore_ecs,excepted_endpoints,8
ardmore_ecs,exceptions,5
ardmore_ecs,hold_slack_ns,0.00934
ardmore_ecs,max_delays_ns,1
ardmore_ecs,period_ns,1
ardmore_ecs,power_mw,81.0872
ardmore_ecs,setup_slack_ns,0.070011
ardmore_ecs,synth_cells,32678
ardmore_ecs,timed_endpoints,53924
ardmore_ecs,wire_length_um,633293
ardmore_ecs_1g2,bench_data_latency_cycles,3
ardmore_ecs_1g2,bench_ingest_beats_per_cycle,0.9878
ardmore_ecs_1g2,bench_parity_latency_cycles,5
ardmore_ecs_1g2,cell_area_um2,6702.67
ardmore_ecs_1g2,core_area_um2,57578.3
ardmore_ecs_1g2,die_area_um2,58658.5
ardmore_ecs_1g2,excepted_endpoints,8
ardmore_ecs_1g2,exceptions,5
ardmore_ecs_1g2,hold_slack_ns,0.009596
ardmore_ecs_1g2,max_delays_ns,0.833
ardmore_ecs_1g2,period_ns,0.833
ardmore_ecs_1g2,power_mw,96.9532
ardmore_ecs_1g2,setup_slack_ns,0.029026
ardmore_ecs_1g2,synth_cells,32546
ardmore_ecs_1g2,timed_endpoints,53924
ardmore_ecs_1g2,wire_length_um,652289
ardmore_ecs_compact,bench_data_latency_cycles,3
ardmore_ecs_compact,bench_ingest_beats_per_cycle,0.9878
ardmore_ecs_compact,bench_parity_latency_cycles,5
ardmore_ecs_compact,cell_area_um2,6662.64
ardmore_ecs_compact,core_area_um2,48845.7
ardmore_ecs_compact,die_area_um2,49868.5
ardmore_ecs_compact,excepted_endpoints,8
ardmore_ecs_compact,exceptions,5
ardmore_ecs_compact,hold_slack_ns,0.007582
ardmore_ecs_compact,max_delays_ns,1
ardmore_ecs_compact,period_ns,1
ardmore_ecs_compact,power_mw,82.0782
ardmore_ecs_compact,setup_slack_ns,0.098782
ardmore_ecs_compact,synth_cells,32370
ardmore_ecs_compact,timed_endpoints,53924
ardmore_ecs_compact,wire_length_um,647581
ardmore_ecs_eco,bench_data_latency_cycles,3
ardmore_ecs_eco,bench_ingest_beats_per_cycle,0.9878
ardmore_ecs_eco,bench_parity_latency_cycles,5
ardmore_ecs_eco,cell_area_um2,6678.18
ardmore_ecs_eco,core_area_um2,57578.3
ardmore_ecs_eco,die_area_um2,58658.5
ardmore_ecs_eco,excepted_endpoints,8
ardmore_ecs_eco,exceptions,5
ardmore_ecs_eco,hold_slack_ns,0.009799
ardmore_ecs_eco,max_delays_ns,1
ardmore_ecs_eco,period_ns,1
ardmore_ecs_eco,power_mw,81.0973
ardmore_ecs_eco,setup_slack_ns,0.069775
ardmore_ecs_eco,synth_cells,32686
ardmore_ecs_eco,timed_endpoints,53924
ardmore_ecs_eco,wire_length_um,636780
ardmore_ecs_metal,bench_data_latency_cycles,3
ardmore_ecs_metal,bench_ingest_beats_per_cycle,0.9878
ardmore_ecs_metal,bench_parity_latency_cycles,5
ardmore_ecs_metal,cell_area_um2,6764.93
ardmore_ecs_metal,core_area_um2,57578.3
ardmore_ecs_metal,die_area_um2,58658.5
ardmore_ecs_metal,excepted_endpoints,8
ardmore_ecs_metal,exceptions,5
ardmore_ecs_metal,hold_slack_ns,0.0098
ardmore_ecs_metal,max_delays_ns,1
ardmore_ecs_metal,period_ns,1
ardmore_ecs_metal,power_mw,81.0983
ardmore_ecs_metal,setup_slack_ns,0.066446
ardmore_ecs_metal,synth_cells,32370
ardmore_ecs_metal,timed_endpoints,53924
ardmore_ecs_metal,wire_length_um,637520
ardmore_ecs_spares,bench_data_latency_cycles,3
ardmore_ecs_spares,bench_ingest_beats_per_cycle,0.9878
ardmore_ecs_spares,bench_parity_latency_cycles,5
ardmore_ecs_spares,cell_area_um2,6764.93
ardmore_ecs_spares,core_area_um2,57578.3
ardmore_ecs_spares,die_area_um2,58658.5
ardmore_ecs_spares,excepted_endpoints,8
ardmore_ecs_spares,exceptions,5
ardmore_ecs_spares,hold_slack_ns,0.0098
ardmore_ecs_spares,max_delays_ns,1
ardmore_ecs_spares,period_ns,1
ardmore_ecs_spares,power_mw,81.0982
ardmore_ecs_spares,setup_slack_ns,0.069634
ardmore_ecs_spares,synth_cells,32686
ardmore_ecs_spares,timed_endpoints,53924
ardmore_ecs_spares,wire_length_um,637396
