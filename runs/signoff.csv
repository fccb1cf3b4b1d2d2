name,figure,value
fpn_corrector,bench_latency_cycles,10
fpn_corrector,bench_pixels_per_cycle,8
fpn_corrector,cell_area_um2,12006.8
fpn_corrector,core_area_um2,47382
fpn_corrector,die_area_um2,49291.1
fpn_corrector,excepted_endpoints,3830
fpn_corrector,exceptions,22
fpn_corrector,hold_slack_ns,0.012418
fpn_corrector,max_delays_ns,1
fpn_corrector,period_ns,1
fpn_corrector,power_mw,87.931
fpn_corrector,setup_slack_ns,0.120464
fpn_corrector,synth_cells,57773
fpn_corrector,timed_endpoints,61736
fpn_corrector,wire_length_um,366294
fpn_corrector-rev03,bench_latency_cycles,9
fpn_corrector-rev03,bench_pixels_per_cycle,8
fpn_corrector-rev03,cell_area_um2,13134
fpn_corrector-rev03,core_area_um2,49464.7
fpn_corrector-rev03,die_area_um2,51411.2
fpn_corrector-rev03,excepted_endpoints,3869
fpn_corrector-rev03,exceptions,22
fpn_corrector-rev03,hold_slack_ns,0.013505
fpn_corrector-rev03,max_delays_ns,1
fpn_corrector-rev03,period_ns,1
fpn_corrector-rev03,power_mw,88.6527
fpn_corrector-rev03,setup_slack_ns,0.038681
fpn_corrector-rev03,synth_cells,61562
fpn_corrector-rev03,timed_endpoints,68858
fpn_corrector-rev03,wire_length_um,410675
fpn_corrector_1100,bench_latency_cycles,10
fpn_corrector_1100,bench_pixels_per_cycle,8
fpn_corrector_1100,cell_area_um2,12006.8
fpn_corrector_1100,core_area_um2,47382
fpn_corrector_1100,die_area_um2,49291.1
fpn_corrector_1100,excepted_endpoints,3830
fpn_corrector_1100,exceptions,22
fpn_corrector_1100,hold_slack_ns,0.012418
fpn_corrector_1100,max_delays_ns,0.909
fpn_corrector_1100,period_ns,0.909
fpn_corrector_1100,power_mw,96.3291
fpn_corrector_1100,setup_slack_ns,0.029464
fpn_corrector_1100,synth_cells,57773
fpn_corrector_1100,timed_endpoints,61736
fpn_corrector_1100,wire_length_um,366294
