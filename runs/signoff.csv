name,figure,value
sketch_engine,bench_headers_per_kcycle,500.4
sketch_engine,cell_area_um2,9522.42
sketch_engine,core_area_um2,55237.3
sketch_engine,die_area_um2,56278.2
sketch_engine,die_aspect,1.49416
sketch_engine,excepted_endpoints,8880
sketch_engine,exceptions,12
sketch_engine,hold_slack_ns,0.009709
sketch_engine,max_delays_ns,11
sketch_engine,period_ns,1
sketch_engine,power_mw,73.2972
sketch_engine,setup_slack_ns,0.047801
sketch_engine,synth_cells,49803
sketch_engine,timed_endpoints,55043
sketch_engine,wire_length_um,471292
sketch_engine-head,bench_headers_per_kcycle,499.8
sketch_engine-head,cell_area_um2,9360.45
sketch_engine-head,core_area_um2,55237.3
sketch_engine-head,die_area_um2,56278.2
sketch_engine-head,die_aspect,1.49416
sketch_engine-head,excepted_endpoints,8934
sketch_engine-head,exceptions,12
sketch_engine-head,hold_slack_ns,0.007088
sketch_engine-head,max_delays_ns,10.833
sketch_engine-head,period_ns,0.833
sketch_engine-head,power_mw,79.1494
sketch_engine-head,setup_slack_ns,0.006085
sketch_engine-head,synth_cells,48555
sketch_engine-head,timed_endpoints,55818
sketch_engine-head,wire_length_um,399484
sketch_engine-release_1_1,bench_headers_per_kcycle,500.4
sketch_engine-release_1_1,cell_area_um2,9522.42
sketch_engine-release_1_1,core_area_um2,55237.3
sketch_engine-release_1_1,die_area_um2,56278.2
sketch_engine-release_1_1,die_aspect,1.49416
sketch_engine-release_1_1,excepted_endpoints,8888
sketch_engine-release_1_1,exceptions,12
sketch_engine-release_1_1,hold_slack_ns,0.009663
sketch_engine-release_1_1,max_delays_ns,11
sketch_engine-release_1_1,period_ns,1
sketch_engine-release_1_1,power_mw,73.3039
sketch_engine-release_1_1,setup_slack_ns,0.045639
sketch_engine-release_1_1,synth_cells,49508
sketch_engine-release_1_1,timed_endpoints,55051
sketch_engine-release_1_1,wire_length_um,471860
sketch_engine_r8,bench_headers_per_kcycle,500.4
sketch_engine_r8,cell_area_um2,11800.2
sketch_engine_r8,core_area_um2,68961.3
sketch_engine_r8,die_area_um2,70123.9
sketch_engine_r8,die_aspect,0.668668
sketch_engine_r8,excepted_endpoints,10342
sketch_engine_r8,exceptions,12
sketch_engine_r8,hold_slack_ns,0.008648
sketch_engine_r8,max_delays_ns,11
sketch_engine_r8,period_ns,1
sketch_engine_r8,power_mw,92.5404
sketch_engine_r8,setup_slack_ns,0.032061
sketch_engine_r8,synth_cells,60823
sketch_engine_r8,timed_endpoints,69632
sketch_engine_r8,wire_length_um,501599
