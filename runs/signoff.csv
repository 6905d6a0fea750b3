name,figure,value
band,bench_cycles,12556
band,bench_int2_macs_per_cycle,1024
band,bench_int8_macs_per_cycle,64
band,cell_area_um2,3839.98
band,core_area_um2,10146.3
band,die_area_um2,10612.4
band,excepted_endpoints,0
band,exceptions,4
band,hold_slack_ns,0.011556
band,period_ns,0.943
band,power_mw,35.6408
band,setup_slack_ns,0.041385
band,synth_cells,22100
band,timed_endpoints,20852
band,wire_length_um,164712
top,bench_cycles,11442
top,bench_int2_macs_per_cycle,1024
top,bench_int8_macs_per_cycle,64
top,cell_area_um2,6699.71
top,core_area_um2,69987.4
top,die_area_um2,71259.7
top,excepted_endpoints,936
top,exceptions,12
top,hold_slack_ns,-0.303423
top,max_delays_ns,5.943
top,period_ns,0.943
top,power_mw,229.551
top,setup_slack_ns,0.01853
top,synth_cells,29845
top,timed_endpoints,45628
top,wire_length_um,485053
