name,figure,value
spu,bench_pixels_per_kcycle,1000
spu,cell_area_um2,932252
spu,core_area_um2,6.0735e+06
spu,die_area_um2,6.17954e+06
spu,excepted_endpoints,1117
spu,exceptions,17
spu,hold_slack_ns,0.144141
spu,max_delays_ns,39.999
spu,period_ns,13.333
spu,power_mw,109.059
spu,setup_slack_ns,0.858283
spu,synth_cells,57336
spu,timed_endpoints,64836
spu,wire_length_um,5.24574e+06
spu-eco,bench_pixels_per_kcycle,1000
spu-eco,cell_area_um2,739265
spu-eco,core_area_um2,6.0735e+06
spu-eco,die_area_um2,6.17954e+06
spu-eco,excepted_endpoints,1093
spu-eco,exceptions,16
spu-eco,hold_slack_ns,0.120525
spu-eco,max_delays_ns,39.999
spu-eco,period_ns,13.333
spu-eco,power_mw,105.139
spu-eco,setup_slack_ns,0.519859
spu-eco,synth_cells,44574
spu-eco,timed_endpoints,55031
spu-eco,wire_length_um,4.27572e+06
spu100,bench_pixels_per_kcycle,1000
spu100,cell_area_um2,932252
spu100,core_area_um2,6.0735e+06
spu100,die_area_um2,6.17954e+06
spu100,excepted_endpoints,1117
spu100,exceptions,17
spu100,hold_slack_ns,0.144141
spu100,max_delays_ns,30
spu100,period_ns,10
spu100,power_mw,136.077
spu100,setup_slack_ns,0.670183
spu100,synth_cells,57336
spu100,timed_endpoints,64836
spu100,wire_length_um,5.24574e+06
