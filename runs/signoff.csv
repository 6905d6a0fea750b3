name,figure,value
band,bench_cycles,11442
band,bench_int2_macs_per_cycle,1024
band,bench_int8_macs_per_cycle,64
band,cell_area_um2,3855.65
band,core_area_um2,10146.3
band,die_area_um2,10612.4
band,excepted_endpoints,0
band,exceptions,4
band,hold_slack_ns,0.011694
band,period_ns,0.943
band,power_mw,36.103
band,setup_slack_ns,0.087425
band,synth_cells,22310
band,timed_endpoints,20852
band,wire_length_um,167748
band-eco,bench_cycles,11379
band-eco,bench_int2_macs_per_cycle,1024
band-eco,bench_int8_macs_per_cycle,64
band-eco,cell_area_um2,3860.57
band-eco,core_area_um2,10146.3
band-eco,die_area_um2,10612.4
band-eco,eco_cells,76
band-eco,excepted_endpoints,0
band-eco,exceptions,4
band-eco,hold_slack_ns,0.011713
band-eco,period_ns,0.943
band-eco,power_mw,36.1348
band-eco,setup_slack_ns,0.087349
band-eco,synth_cells,22258
band-eco,timed_endpoints,20860
band-eco,wire_length_um,168420
band_1150,bench_cycles,11565
band_1150,bench_int2_macs_per_cycle,1024
band_1150,bench_int8_macs_per_cycle,64
band_1150,cell_area_um2,3855.65
band_1150,core_area_um2,10146.3
band_1150,die_area_um2,10612.4
band_1150,excepted_endpoints,0
band_1150,exceptions,4
band_1150,hold_slack_ns,0.011694
band_1150,period_ns,0.869
band_1150,power_mw,39.104
band_1150,setup_slack_ns,0.032464
band_1150,synth_cells,22310
band_1150,timed_endpoints,20852
band_1150,wire_length_um,167748
band_1150-eco,bench_cycles,11507
band_1150-eco,bench_int2_macs_per_cycle,1024
band_1150-eco,bench_int8_macs_per_cycle,64
band_1150-eco,cell_area_um2,3860.57
band_1150-eco,core_area_um2,10146.3
band_1150-eco,die_area_um2,10612.4
band_1150-eco,eco_cells,76
band_1150-eco,excepted_endpoints,0
band_1150-eco,exceptions,4
band_1150-eco,hold_slack_ns,0.011713
band_1150-eco,period_ns,0.869
band_1150-eco,power_mw,39.1363
band_1150-eco,setup_slack_ns,0.032538
band_1150-eco,synth_cells,22258
band_1150-eco,timed_endpoints,20860
band_1150-eco,wire_length_um,168420
top,bench_cycles,11442
top,bench_int2_macs_per_cycle,1024
top,bench_int8_macs_per_cycle,64
top,cell_area_um2,7006.52
top,core_area_um2,69987.4
top,die_area_um2,71259.7
top,excepted_endpoints,193
top,exceptions,16
top,hold_slack_ns,0.01281
top,max_delays_ns,5.943
top,period_ns,0.943
top,power_mw,231.95
top,setup_slack_ns,0.045506
top,synth_cells,30075
top,timed_endpoints,45790
top,wire_length_um,485282
top-eco,bench_cycles,11379
top-eco,bench_int2_macs_per_cycle,1024
top-eco,bench_int8_macs_per_cycle,64
top-eco,cell_area_um2,7008.72
top-eco,core_area_um2,69987.4
top-eco,die_area_um2,71259.7
top-eco,eco_cells,18
top-eco,excepted_endpoints,193
top-eco,exceptions,16
top-eco,hold_slack_ns,0.012818
top-eco,max_delays_ns,5.943
top-eco,period_ns,0.943
top-eco,power_mw,232.104
top-eco,setup_slack_ns,0.046085
top-eco,synth_cells,30089
top-eco,timed_endpoints,45790
top-eco,wire_length_um,485512
top-eco3,bench_cycles,11527
top-eco3,bench_int2_macs_per_cycle,1024
top-eco3,bench_int8_macs_per_cycle,64
top-eco3,cell_area_um2,7008.72
top-eco3,core_area_um2,69987.4
top-eco3,die_area_um2,71259.7
top-eco3,eco_cells,1
top-eco3,excepted_endpoints,193
top-eco3,exceptions,16
top-eco3,hold_slack_ns,0.012776
top-eco3,max_delays_ns,5.943
top-eco3,period_ns,0.943
top-eco3,power_mw,232.041
top-eco3,setup_slack_ns,0.045423
top-eco3,synth_cells,29918
top-eco3,timed_endpoints,45794
top-eco3,wire_length_um,485798
top_1150,bench_cycles,11565
top_1150,bench_int2_macs_per_cycle,1024
top_1150,bench_int8_macs_per_cycle,64
top_1150,cell_area_um2,7006.52
top_1150,core_area_um2,69987.4
top_1150,die_area_um2,71259.7
top_1150,excepted_endpoints,193
top_1150,exceptions,16
top_1150,hold_slack_ns,0.01281
top_1150,max_delays_ns,5.869
top_1150,period_ns,0.869
top_1150,power_mw,251.324
top_1150,setup_slack_ns,0.015926
top_1150,synth_cells,30075
top_1150,timed_endpoints,45790
top_1150,wire_length_um,485282
top_1150-eco,bench_cycles,11507
top_1150-eco,bench_int2_macs_per_cycle,1024
top_1150-eco,bench_int8_macs_per_cycle,64
top_1150-eco,cell_area_um2,7008.72
top_1150-eco,core_area_um2,69987.4
top_1150-eco,die_area_um2,71259.7
top_1150-eco,eco_cells,18
top_1150-eco,excepted_endpoints,193
top_1150-eco,exceptions,16
top_1150-eco,hold_slack_ns,0.012818
top_1150-eco,max_delays_ns,5.869
top_1150-eco,period_ns,0.869
top_1150-eco,power_mw,251.479
top_1150-eco,setup_slack_ns,0.016577
top_1150-eco,synth_cells,30089
top_1150-eco,timed_endpoints,45790
top_1150-eco,wire_length_um,485512
top_1150-eco3,bench_cycles,11657
top_1150-eco3,bench_int2_macs_per_cycle,1024
top_1150-eco3,bench_int8_macs_per_cycle,64
top_1150-eco3,cell_area_um2,7008.72
top_1150-eco3,core_area_um2,69987.4
top_1150-eco3,die_area_um2,71259.7
top_1150-eco3,eco_cells,1
top_1150-eco3,excepted_endpoints,193
top_1150-eco3,exceptions,16
top_1150-eco3,hold_slack_ns,0.012776
top_1150-eco3,max_delays_ns,5.869
top_1150-eco3,period_ns,0.869
top_1150-eco3,power_mw,251.412
top_1150-eco3,setup_slack_ns,0.015915
top_1150-eco3,synth_cells,29918
top_1150-eco3,timed_endpoints,45794
top_1150-eco3,wire_length_um,485798
