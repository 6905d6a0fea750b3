name,figure,value
band,cell_area_um2,3811.84
band,core_area_um2,10146.3
band,die_area_um2,10612.4
band,excepted_endpoints,0
band,exceptions,4
band,hold_slack_ns,0.012503
band,period_ns,0.943
band,setup_slack_ns,0.039112
band,synth_cells,22100
band,timed_endpoints,20852
band,wire_length_um,164566
top,bench_cycles,12544
top,bench_int2_macs_per_cycle,1024
top,bench_int8_macs_per_cycle,64
top,cell_area_um2,6402.92
top,core_area_um2,69987.4
top,die_area_um2,71259.7
top,excepted_endpoints,748
top,exceptions,15
top,hold_slack_ns,-0.104021
top,max_delays_ns,5.943
top,period_ns,0.943
top,setup_slack_ns,-4.68891
top,synth_cells,29267
top,timed_endpoints,45620
top,wire_length_um,478075
