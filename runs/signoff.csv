name,figure,value
mimo_demod,bench_cell_cycles,170.667
mimo_demod,bench_lanes,3
mimo_demod,cell_area_um2,16854.2
mimo_demod,core_area_um2,50355.2
mimo_demod,die_area_um2,52351.9
mimo_demod,excepted_endpoints,4
mimo_demod,exceptions,3
mimo_demod,hold_slack_ns,0.00779
mimo_demod,lane_cycles,512.001
mimo_demod,max_delays_ns,11
mimo_demod,period_ns,1
mimo_demod,power_mw,47.8203
mimo_demod,setup_slack_ns,0.006177
mimo_demod,synth_cells,94529
mimo_demod,timed_endpoints,99681
mimo_demod,wire_length_um,949378
mimo_demod-eco,bench_cell_cycles,170.667
mimo_demod-eco,bench_lanes,3
mimo_demod-eco,cell_area_um2,16855.8
mimo_demod-eco,core_area_um2,50355.2
mimo_demod-eco,die_area_um2,52351.9
mimo_demod-eco,excepted_endpoints,4
mimo_demod-eco,exceptions,3
mimo_demod-eco,hold_slack_ns,0.00779
mimo_demod-eco,lane_cycles,512.001
mimo_demod-eco,max_delays_ns,11
mimo_demod-eco,period_ns,1
mimo_demod-eco,power_mw,26.2447
mimo_demod-eco,setup_slack_ns,0.006421
mimo_demod-eco,synth_cells,94541
mimo_demod-eco,timed_endpoints,99697
mimo_demod-eco,wire_length_um,949574
