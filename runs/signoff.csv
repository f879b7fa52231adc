name,figure,value
mimo_demod,bench_cell_cycles,128
mimo_demod,bench_lanes,4
mimo_demod,cell_area_um2,18080.9
mimo_demod,core_area_um2,52131.7
mimo_demod,die_area_um2,54162.9
mimo_demod,excepted_endpoints,4
mimo_demod,exceptions,4
mimo_demod,hold_slack_ns,0.009474
mimo_demod,lane_cycles,512
mimo_demod,max_delays_ns,11
mimo_demod,period_ns,1
mimo_demod,power_mw,51.6141
mimo_demod,setup_slack_ns,0.018247
mimo_demod,synth_cells,100017
mimo_demod,timed_endpoints,84442
mimo_demod,wire_length_um,1.07297e+06
