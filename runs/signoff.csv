name,figure,value
track_formatter,bench_cycles,16673
track_formatter,bench_input_gbps,8.53
track_formatter,cell_area_um2,270618
track_formatter,core_area_um2,6.352e+06
track_formatter,die_area_um2,6.43759e+06
track_formatter,excepted_endpoints,10822
track_formatter,exceptions,32
track_formatter,hold_slack_ns,0.050405
track_formatter,max_delays_ns,47.5
track_formatter,period_ns,7.5
track_formatter,power_mw,125.276
track_formatter,setup_slack_ns,0.049173
track_formatter,synth_cells,7029
track_formatter,timed_endpoints,25459
track_formatter,wire_length_um,2.04184e+06
track_group,bench_cycles,16673
track_group,bench_input_gbps,8.53
track_group,cell_area_um2,405306
track_group,core_area_um2,1.10883e+06
track_group,die_area_um2,1.14307e+06
track_group,excepted_endpoints,14228
track_group,exceptions,27
track_group,hold_slack_ns,0.061664
track_group,max_delays_ns,7.5
track_group,period_ns,7.5
track_group,power_mw,25.1588
track_group,setup_slack_ns,0.042947
track_group,synth_cells,19877
track_group,timed_endpoints,30180
track_group,wire_length_um,1.1977e+06
