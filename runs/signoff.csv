name,figure,value
viu,bench_cycles_per_pixel,2
viu,bench_latency_cycles,280
viu,cell_area_um2,5178.25
viu,core_area_um2,12188.5
viu,die_area_um2,12819.9
viu,excepted_endpoints,444
viu,exceptions,36
viu,hold_slack_ns,0.001396
viu,max_delays_ns,11.033
viu,period_ns,0.833
viu,power_mw,48.2884
viu,setup_slack_ns,0.005793
viu,synth_cells,34440
viu,timed_endpoints,20870
viu,wire_length_um,171257
