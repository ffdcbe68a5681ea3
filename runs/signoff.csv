name,figure,value
dpi_cluster,bench_bytes_per_cycle,2.082
dpi_cluster,cell_area_um2,3352.39
dpi_cluster,core_area_um2,238445
dpi_cluster,die_area_um2,238445
dpi_cluster,excepted_endpoints,714
dpi_cluster,exceptions,17
dpi_cluster,hold_slack_ns,0.02428
dpi_cluster,max_delays_ns,15.176
dpi_cluster,multicycles,3
dpi_cluster,period_ns,1.176
dpi_cluster,power_mw,319.074
dpi_cluster,setup_slack_ns,0.100849
dpi_cluster,synth_cells,9207
dpi_cluster,timed_endpoints,25868
dpi_cluster,wire_length_um,245725
dpi_cluster6,bench_bytes_per_cycle,2.128
dpi_cluster6,cell_area_um2,2523.35
dpi_cluster6,core_area_um2,180328
dpi_cluster6,die_area_um2,180328
dpi_cluster6,excepted_endpoints,578
dpi_cluster6,exceptions,17
dpi_cluster6,hold_slack_ns,0.025732
dpi_cluster6,max_delays_ns,15.176
dpi_cluster6,multicycles,3
dpi_cluster6,period_ns,1.176
dpi_cluster6,power_mw,238.645
dpi_cluster6,setup_slack_ns,0.1305
dpi_cluster6,synth_cells,7139
dpi_cluster6,timed_endpoints,17724
dpi_cluster6,wire_length_um,161044
dpi_cluster_eco,bench_bytes_per_cycle,2.082
dpi_cluster_eco,cell_area_um2,3352.39
dpi_cluster_eco,core_area_um2,238445
dpi_cluster_eco,die_area_um2,238445
dpi_cluster_eco,excepted_endpoints,714
dpi_cluster_eco,exceptions,17
dpi_cluster_eco,hold_slack_ns,0.02428
dpi_cluster_eco,max_delays_ns,15.176
dpi_cluster_eco,multicycles,3
dpi_cluster_eco,period_ns,1.176
dpi_cluster_eco,power_mw,318.184
dpi_cluster_eco,setup_slack_ns,0.100849
dpi_cluster_eco,synth_cells,9207
dpi_cluster_eco,timed_endpoints,25868
dpi_cluster_eco,wire_length_um,245725
dpi_engine,bench_bytes_per_cycle,2.276
dpi_engine,bench_cycles,129861
dpi_engine,cell_area_um2,6407.97
dpi_engine,core_area_um2,26269.2
dpi_engine,die_area_um2,26269.2
dpi_engine,excepted_endpoints,2028
dpi_engine,exceptions,18
dpi_engine,hold_slack_ns,0.003729
dpi_engine,max_delays_ns,15.176
dpi_engine,period_ns,1.176
dpi_engine,power_mw,39.658
dpi_engine,setup_slack_ns,0.05257
dpi_engine,synth_cells,33924
dpi_engine,timed_endpoints,37892
dpi_engine,wire_length_um,358514
dpi_engine_eco,bench_bytes_per_cycle,2.276
dpi_engine_eco,bench_cycles,129861
dpi_engine_eco,cell_area_um2,6399.09
dpi_engine_eco,core_area_um2,26269.2
dpi_engine_eco,die_area_um2,26269.2
dpi_engine_eco,excepted_endpoints,2036
dpi_engine_eco,exceptions,18
dpi_engine_eco,hold_slack_ns,0.000409
dpi_engine_eco,max_delays_ns,15.176
dpi_engine_eco,period_ns,1.176
dpi_engine_eco,power_mw,39.5535
dpi_engine_eco,setup_slack_ns,0.018849
dpi_engine_eco,synth_cells,33829
dpi_engine_eco,timed_endpoints,37912
dpi_engine_eco,wire_length_um,379831
