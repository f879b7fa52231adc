name,figure,value
mimo_demod,bench_cell_cycles,170.667
mimo_demod,bench_lanes,3
mimo_demod,cell_area_um2,16848.1
mimo_demod,core_area_um2,50355.2
mimo_demod,die_area_um2,52351.9
mimo_demod,excepted_endpoints,4
mimo_demod,exceptions,3
mimo_demod,hold_slack_ns,0.003518
mimo_demod,lane_cycles,512.001
mimo_demod,max_delays_ns,10.909
mimo_demod,period_ns,0.909
mimo_demod,power_mw,27.8986
mimo_demod,setup_slack_ns,0.015476
mimo_demod,synth_cells,94820
mimo_demod,timed_endpoints,99697
mimo_demod,wire_length_um,945336
