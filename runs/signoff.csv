name,figure,value
spu,bench_pixels_per_kcycle,1000
spu,cell_area_um2,897282
spu,core_area_um2,6.0735e+06
spu,die_area_um2,6.17954e+06
spu,excepted_endpoints,1109
spu,exceptions,16
spu,hold_slack_ns,0.139226
spu,max_delays_ns,39.999
spu,period_ns,13.333
spu,power_mw,107.845
spu,setup_slack_ns,0.797528
spu,synth_cells,54512
spu,timed_endpoints,64485
spu,wire_length_um,5.31586e+06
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
