name,figure,value
band,bench_cycles,11442
band,bench_int2_macs_per_cycle,1024
band,bench_int8_macs_per_cycle,64
band,cell_area_um2,3843.39
band,core_area_um2,9820.15
band,die_area_um2,10281
band,excepted_endpoints,0
band,exceptions,4
band,hold_slack_ns,0.011895
band,period_ns,0.943
band,power_mw,35.9929
band,setup_slack_ns,0.052281
band,synth_cells,22102
band,timed_endpoints,20852
band,wire_length_um,168996
band-eco,bench_cycles,11379
band-eco,bench_int2_macs_per_cycle,1024
band-eco,bench_int8_macs_per_cycle,64
band-eco,cell_area_um2,3848.3
band-eco,core_area_um2,9820.15
band-eco,die_area_um2,10281
band-eco,eco_cells,76
band-eco,excepted_endpoints,0
band-eco,exceptions,4
band-eco,hold_slack_ns,0.011867
band-eco,period_ns,0.943
band-eco,power_mw,36.0254
band-eco,setup_slack_ns,0.052281
band-eco,synth_cells,21999
band-eco,timed_endpoints,20860
band-eco,wire_length_um,169795
top,bench_cycles,11442
top,bench_int2_macs_per_cycle,1024
top,bench_int8_macs_per_cycle,64
top,cell_area_um2,6912.44
top,core_area_um2,67615.1
top,die_area_um2,68863.9
top,excepted_endpoints,193
top,exceptions,16
top,hold_slack_ns,0.008891
top,max_delays_ns,5.943
top,period_ns,0.943
top,power_mw,231.187
top,setup_slack_ns,0.03483
top,synth_cells,29542
top,timed_endpoints,45630
top,wire_length_um,469954
top-eco,bench_cycles,11379
top-eco,bench_int2_macs_per_cycle,1024
top-eco,bench_int8_macs_per_cycle,64
top-eco,cell_area_um2,6914.64
top-eco,core_area_um2,67615.1
top-eco,die_area_um2,68863.9
top-eco,eco_cells,18
top-eco,excepted_endpoints,193
top-eco,exceptions,16
top-eco,hold_slack_ns,0.008891
top-eco,max_delays_ns,5.943
top-eco,period_ns,0.943
top-eco,power_mw,231.342
top-eco,setup_slack_ns,0.034905
top-eco,synth_cells,29787
top-eco,timed_endpoints,45630
top-eco,wire_length_um,470127
