name,figure,value
viu,bench_cycles_per_pixel,2
viu,bench_latency_cycles,280
viu,cell_area_um2,5287.73
viu,core_area_um2,12188.5
viu,die_area_um2,12819.9
viu,excepted_endpoints,440
viu,exceptions,34
viu,hold_slack_ns,0.001462
viu,max_delays_ns,1.104
viu,period_ns,0.904
viu,power_mw,82.4379
viu,setup_slack_ns,0.004678
viu,synth_cells,36040
viu,timed_endpoints,19638
viu,wire_length_um,177179
