name,figure,value
band,bench_cycles,11442
band,bench_int2_macs_per_cycle,1024
band,bench_int8_macs_per_cycle,64
band,cell_area_um2,3853.71
band,core_area_um2,10146.3
band,die_area_um2,10612.4
band,excepted_endpoints,0
band,exceptions,4
band,hold_slack_ns,0.012866
band,period_ns,0.943
band,power_mw,35.9738
band,setup_slack_ns,0.044523
band,synth_cells,22102
band,timed_endpoints,20852
band,wire_length_um,164546
band-eco,bench_cycles,11379
band-eco,bench_int2_macs_per_cycle,1024
band-eco,bench_int8_macs_per_cycle,64
band-eco,cell_area_um2,3858.63
band-eco,core_area_um2,10146.3
band-eco,die_area_um2,10612.4
band-eco,eco_cells,76
band-eco,excepted_endpoints,0
band-eco,exceptions,4
band-eco,hold_slack_ns,0.013446
band-eco,period_ns,0.943
band-eco,power_mw,36.0073
band-eco,setup_slack_ns,0.044523
band-eco,synth_cells,21999
band-eco,timed_endpoints,20860
band-eco,wire_length_um,165319
top,bench_cycles,11442
top,bench_int2_macs_per_cycle,1024
top,bench_int8_macs_per_cycle,64
top,cell_area_um2,6908.81
top,core_area_um2,69987.4
top,die_area_um2,71259.7
top,excepted_endpoints,193
top,exceptions,16
top,hold_slack_ns,0.011768
top,max_delays_ns,5.943
top,period_ns,0.943
top,power_mw,231.176
top,setup_slack_ns,0.026066
top,synth_cells,29911
top,timed_endpoints,45630
top,wire_length_um,454988
top-eco,bench_cycles,11379
top-eco,bench_int2_macs_per_cycle,1024
top-eco,bench_int8_macs_per_cycle,64
top-eco,cell_area_um2,6910.95
top-eco,core_area_um2,69987.4
top-eco,die_area_um2,71259.7
top-eco,eco_cells,17
top-eco,excepted_endpoints,193
top-eco,exceptions,16
top-eco,hold_slack_ns,0.011768
top-eco,max_delays_ns,5.943
top-eco,period_ns,0.943
top-eco,power_mw,231.335
top-eco,setup_slack_ns,0.026062
top-eco,synth_cells,29895
top-eco,timed_endpoints,45630
top-eco,wire_length_um,455143
