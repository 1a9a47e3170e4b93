name,figure,value
kilauea_upt,bench_symbols_per_cycle,1
kilauea_upt,bench_traffic_end_ns,18115.5
kilauea_upt,bench_traffic_start_ns,14228.4
kilauea_upt,cell_area_um2,10524.9
kilauea_upt,core_area_um2,30262.2
kilauea_upt,die_area_um2,31814.9
kilauea_upt,excepted_endpoints,732
kilauea_upt,exceptions,24
kilauea_upt,hold_slack_ns,0.008472
kilauea_upt,max_delays_ns,11.8
kilauea_upt,period_ns,1
kilauea_upt,power_mw,49.4909
kilauea_upt,setup_slack_ns,0.036656
kilauea_upt,synth_cells,62009
kilauea_upt,timed_endpoints,45488
kilauea_upt,wire_length_um,462693
kilauea_upt-1.2,bench_symbols_per_cycle,1
kilauea_upt-1.2,bench_traffic_end_ns,18115.5
kilauea_upt-1.2,bench_traffic_start_ns,14228.4
kilauea_upt-1.2,cell_area_um2,10566.6
kilauea_upt-1.2,core_area_um2,30262.2
kilauea_upt-1.2,die_area_um2,31814.9
kilauea_upt-1.2,excepted_endpoints,732
kilauea_upt-1.2,exceptions,24
kilauea_upt-1.2,hold_slack_ns,0.011612
kilauea_upt-1.2,max_delays_ns,11.8
kilauea_upt-1.2,period_ns,1
kilauea_upt-1.2,power_mw,32.3702
kilauea_upt-1.2,setup_slack_ns,0.037742
kilauea_upt-1.2,synth_cells,62932
kilauea_upt-1.2,timed_endpoints,45716
kilauea_upt-1.2,wire_length_um,465673
kilauea_upt-1.3,bench_symbols_per_cycle,1
kilauea_upt-1.3,bench_traffic_end_ns,18115.5
kilauea_upt-1.3,bench_traffic_start_ns,14228.4
kilauea_upt-1.3,cell_area_um2,10765.1
kilauea_upt-1.3,core_area_um2,30262.2
kilauea_upt-1.3,die_area_um2,31814.9
kilauea_upt-1.3,excepted_endpoints,732
kilauea_upt-1.3,exceptions,24
kilauea_upt-1.3,hold_slack_ns,0.011612
kilauea_upt-1.3,max_delays_ns,11.8
kilauea_upt-1.3,period_ns,1
kilauea_upt-1.3,power_mw,32.4735
kilauea_upt-1.3,setup_slack_ns,0.037587
kilauea_upt-1.3,synth_cells,62932
kilauea_upt-1.3,timed_endpoints,45716
kilauea_upt-1.3,wire_length_um,467102
kilauea_upt-1.4,bench_symbols_per_cycle,1
kilauea_upt-1.4,bench_traffic_end_ns,18115.5
kilauea_upt-1.4,bench_traffic_start_ns,14228.4
kilauea_upt-1.4,cell_area_um2,10765.1
kilauea_upt-1.4,core_area_um2,30262.2
kilauea_upt-1.4,die_area_um2,31814.9
kilauea_upt-1.4,excepted_endpoints,732
kilauea_upt-1.4,exceptions,24
kilauea_upt-1.4,hold_slack_ns,0.011612
kilauea_upt-1.4,max_delays_ns,11.8
kilauea_upt-1.4,period_ns,1
kilauea_upt-1.4,power_mw,32.4738
kilauea_upt-1.4,setup_slack_ns,0.037586
kilauea_upt-1.4,synth_cells,62891
kilauea_upt-1.4,timed_endpoints,45710
kilauea_upt-1.4,wire_length_um,467532
kilauea_upt-2.0,bench_symbols_per_cycle,1
kilauea_upt-2.0,bench_traffic_end_ns,18115.5
kilauea_upt-2.0,bench_traffic_start_ns,14228.4
kilauea_upt-2.0,cell_area_um2,10817.4
kilauea_upt-2.0,core_area_um2,30262.2
kilauea_upt-2.0,die_area_um2,31814.9
kilauea_upt-2.0,excepted_endpoints,732
kilauea_upt-2.0,exceptions,24
kilauea_upt-2.0,hold_slack_ns,0.012217
kilauea_upt-2.0,max_delays_ns,44.8
kilauea_upt-2.0,period_ns,1
kilauea_upt-2.0,power_mw,32.5629
kilauea_upt-2.0,setup_slack_ns,0.04739
kilauea_upt-2.0,synth_cells,62508
kilauea_upt-2.0,timed_endpoints,45774
kilauea_upt-2.0,wire_length_um,464144
kilauea_upt-eco,bench_symbols_per_cycle,1
kilauea_upt-eco,bench_traffic_end_ns,18115.5
kilauea_upt-eco,bench_traffic_start_ns,14228.4
kilauea_upt-eco,cell_area_um2,10565.2
kilauea_upt-eco,core_area_um2,30262.2
kilauea_upt-eco,die_area_um2,31814.9
kilauea_upt-eco,excepted_endpoints,732
kilauea_upt-eco,exceptions,24
kilauea_upt-eco,hold_slack_ns,0.008962
kilauea_upt-eco,max_delays_ns,11.8
kilauea_upt-eco,period_ns,1
kilauea_upt-eco,power_mw,49.5681
kilauea_upt-eco,setup_slack_ns,0.036656
kilauea_upt-eco,synth_cells,62805
kilauea_upt-eco,timed_endpoints,45704
kilauea_upt-eco,wire_length_um,465414
