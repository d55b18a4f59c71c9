name,figure,value
viu,bench_cycles_per_pixel,2
viu,bench_latency_cycles,280
viu,cell_area_um2,5372.64
viu,core_area_um2,12188.5
viu,die_area_um2,12819.9
viu,excepted_endpoints,440
viu,exceptions,34
viu,hold_slack_ns,0.001619
viu,max_delays_ns,1.033
viu,period_ns,0.833
viu,power_mw,48.6433
viu,setup_slack_ns,0.00575
viu,synth_cells,34440
viu,timed_endpoints,20690
viu,wire_length_um,171841
