name,figure,value
elara_adi,bench_cycles,8346
elara_adi,bench_points_per_cycle,1
elara_adi,cell_area_um2,7641.6
elara_adi,core_area_um2,24021
elara_adi,die_area_um2,25978.6
elara_adi,excepted_endpoints,472
elara_adi,exceptions,14
elara_adi,hold_slack_ns,0.013013
elara_adi,max_delays_ns,1.25
elara_adi,outline_aspect,1.59958
elara_adi,period_ns,1.25
elara_adi,power_mw,96.3296
elara_adi,setup_slack_ns,0.036689
elara_adi,synth_cells,49400
elara_adi,timed_endpoints,32480
elara_adi,wire_length_um,355144
