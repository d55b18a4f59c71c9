name,figure,value
viu,bench_cycles_per_pixel,2
viu,bench_latency_cycles,280
viu,cell_area_um2,5329.09
viu,core_area_um2,12188.5
viu,die_area_um2,12819.9
viu,excepted_endpoints,440
viu,exceptions,34
viu,hold_slack_ns,0.001506
viu,max_delays_ns,1.104
viu,period_ns,0.904
viu,power_mw,48.05
viu,setup_slack_ns,0.00513
viu,synth_cells,36056
viu,timed_endpoints,19670
viu,wire_length_um,177691
