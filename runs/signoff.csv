name,figure,value
band,bench_cycles,11442
band,bench_int2_macs_per_cycle,1024
band,bench_int8_macs_per_cycle,64
band,cell_area_um2,3845.04
band,core_area_um2,9820.15
band,die_area_um2,10281
band,excepted_endpoints,0
band,exceptions,4
band,hold_slack_ns,0.012155
band,period_ns,0.943
band,power_mw,35.9814
band,setup_slack_ns,0.071279
band,synth_cells,22310
band,timed_endpoints,20852
band,wire_length_um,166849
band-eco,bench_cycles,11379
band-eco,bench_int2_macs_per_cycle,1024
band-eco,bench_int8_macs_per_cycle,64
band-eco,cell_area_um2,3849.95
band-eco,core_area_um2,9820.15
band-eco,die_area_um2,10281
band-eco,eco_cells,76
band-eco,excepted_endpoints,0
band-eco,exceptions,4
band-eco,hold_slack_ns,0.012228
band-eco,period_ns,0.943
band-eco,power_mw,36.0143
band-eco,setup_slack_ns,0.071617
band-eco,synth_cells,22258
band-eco,timed_endpoints,20860
band-eco,wire_length_um,167699
band_1150,bench_cycles,11565
band_1150,bench_int2_macs_per_cycle,1024
band_1150,bench_int8_macs_per_cycle,64
band_1150,cell_area_um2,3845.04
band_1150,core_area_um2,9820.15
band_1150,die_area_um2,10281
band_1150,excepted_endpoints,0
band_1150,exceptions,4
band_1150,hold_slack_ns,0.012155
band_1150,period_ns,0.869
band_1150,power_mw,38.972
band_1150,setup_slack_ns,0.031579
band_1150,synth_cells,22310
band_1150,timed_endpoints,20852
band_1150,wire_length_um,166849
band_1150-eco,bench_cycles,11507
band_1150-eco,bench_int2_macs_per_cycle,1024
band_1150-eco,bench_int8_macs_per_cycle,64
band_1150-eco,cell_area_um2,3849.95
band_1150-eco,core_area_um2,9820.15
band_1150-eco,die_area_um2,10281
band_1150-eco,eco_cells,76
band_1150-eco,excepted_endpoints,0
band_1150-eco,exceptions,4
band_1150-eco,hold_slack_ns,0.012228
band_1150-eco,period_ns,0.869
band_1150-eco,power_mw,39.0054
band_1150-eco,setup_slack_ns,0.031244
band_1150-eco,synth_cells,22258
band_1150-eco,timed_endpoints,20860
band_1150-eco,wire_length_um,167699
top,bench_cycles,11442
top,bench_int2_macs_per_cycle,1024
top,bench_int8_macs_per_cycle,64
top,cell_area_um2,6897.59
top,core_area_um2,67615.1
top,die_area_um2,68863.9
top,excepted_endpoints,193
top,exceptions,16
top,hold_slack_ns,0.015035
top,max_delays_ns,5.943
top,period_ns,0.943
top,power_mw,231.164
top,setup_slack_ns,0.055942
top,synth_cells,29823
top,timed_endpoints,45630
top,wire_length_um,456052
top-eco,bench_cycles,11379
top-eco,bench_int2_macs_per_cycle,1024
top-eco,bench_int8_macs_per_cycle,64
top-eco,cell_area_um2,6899.8
top-eco,core_area_um2,67615.1
top-eco,die_area_um2,68863.9
top-eco,eco_cells,18
top-eco,excepted_endpoints,193
top-eco,exceptions,16
top-eco,hold_slack_ns,0.015035
top-eco,max_delays_ns,5.943
top-eco,period_ns,0.943
top-eco,power_mw,231.321
top-eco,setup_slack_ns,0.056074
top-eco,synth_cells,29771
top-eco,timed_endpoints,45630
top-eco,wire_length_um,456233
top-eco3,bench_cycles,11527
top-eco3,bench_int2_macs_per_cycle,1024
top-eco3,bench_int8_macs_per_cycle,64
top-eco3,cell_area_um2,6899.8
top-eco3,core_area_um2,67615.1
top-eco3,die_area_um2,68863.9
top-eco3,eco_cells,1
top-eco3,excepted_endpoints,193
top-eco3,exceptions,16
top-eco3,hold_slack_ns,0.015044
top-eco3,max_delays_ns,5.943
top-eco3,period_ns,0.943
top-eco3,power_mw,231.261
top-eco3,setup_slack_ns,0.05607
top-eco3,synth_cells,29862
top-eco3,timed_endpoints,45634
top-eco3,wire_length_um,457320
top_1150,bench_cycles,11565
top_1150,bench_int2_macs_per_cycle,1024
top_1150,bench_int8_macs_per_cycle,64
top_1150,cell_area_um2,6897.59
top_1150,core_area_um2,67615.1
top_1150,die_area_um2,68863.9
top_1150,excepted_endpoints,193
top_1150,exceptions,16
top_1150,hold_slack_ns,0.015035
top_1150,max_delays_ns,5.869
top_1150,period_ns,0.869
top_1150,power_mw,250.473
top_1150,setup_slack_ns,0.029942
top_1150,synth_cells,29823
top_1150,timed_endpoints,45630
top_1150,wire_length_um,456052
top_1150-eco,bench_cycles,11507
top_1150-eco,bench_int2_macs_per_cycle,1024
top_1150-eco,bench_int8_macs_per_cycle,64
top_1150-eco,cell_area_um2,6899.8
top_1150-eco,core_area_um2,67615.1
top_1150-eco,die_area_um2,68863.9
top_1150-eco,eco_cells,18
top_1150-eco,excepted_endpoints,193
top_1150-eco,exceptions,16
top_1150-eco,hold_slack_ns,0.015035
top_1150-eco,max_delays_ns,5.869
top_1150-eco,period_ns,0.869
top_1150-eco,power_mw,250.632
top_1150-eco,setup_slack_ns,0.030074
top_1150-eco,synth_cells,29771
top_1150-eco,timed_endpoints,45630
top_1150-eco,wire_length_um,456233
top_1150-eco3,bench_cycles,11657
top_1150-eco3,bench_int2_macs_per_cycle,1024
top_1150-eco3,bench_int8_macs_per_cycle,64
top_1150-eco3,cell_area_um2,6899.8
top_1150-eco3,core_area_um2,67615.1
top_1150-eco3,die_area_um2,68863.9
top_1150-eco3,eco_cells,1
top_1150-eco3,excepted_endpoints,193
top_1150-eco3,exceptions,16
top_1150-eco3,hold_slack_ns,0.015044
top_1150-eco3,max_delays_ns,5.869
top_1150-eco3,period_ns,0.869
top_1150-eco3,power_mw,250.567
top_1150-eco3,setup_slack_ns,0.03007
top_1150-eco3,synth_cells,29862
top_1150-eco3,timed_endpoints,45634
top_1150-eco3,wire_length_um,457320
