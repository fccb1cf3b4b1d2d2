name,figure,value
fpn_corrector,bench_latency_cycles,9
fpn_corrector,bench_pixels_per_cycle,8
fpn_corrector,cell_area_um2,13079
fpn_corrector,core_area_um2,51287.1
fpn_corrector,die_area_um2,53266.2
fpn_corrector,excepted_endpoints,3868
fpn_corrector,exceptions,22
fpn_corrector,hold_slack_ns,0.013258
fpn_corrector,max_delays_ns,1
fpn_corrector,period_ns,1
fpn_corrector,power_mw,89.0716
fpn_corrector,setup_slack_ns,0.038282
fpn_corrector,synth_cells,61471
fpn_corrector,timed_endpoints,68856
fpn_corrector,wire_length_um,412753
fpn_corrector-rev02,bench_latency_cycles,9
fpn_corrector-rev02,bench_pixels_per_cycle,8
fpn_corrector-rev02,cell_area_um2,13093.1
fpn_corrector-rev02,core_area_um2,51287.1
fpn_corrector-rev02,die_area_um2,53266.2
fpn_corrector-rev02,excepted_endpoints,3868
fpn_corrector-rev02,exceptions,22
fpn_corrector-rev02,hold_slack_ns,0.012737
fpn_corrector-rev02,max_delays_ns,1
fpn_corrector-rev02,period_ns,1
fpn_corrector-rev02,power_mw,89.0756
fpn_corrector-rev02,setup_slack_ns,0.041152
fpn_corrector-rev02,synth_cells,61407
fpn_corrector-rev02,timed_endpoints,68856
fpn_corrector-rev02,wire_length_um,413330
