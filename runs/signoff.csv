name,figure,value
mimo_demod,bench_cell_cycles,170.667
mimo_demod,bench_lanes,3
mimo_demod,cell_area_um2,16922
mimo_demod,core_area_um2,50355.2
mimo_demod,die_area_um2,52351.9
mimo_demod,excepted_endpoints,4
mimo_demod,exceptions,3
mimo_demod,hold_slack_ns,0.006446
mimo_demod,lane_cycles,512.001
mimo_demod,max_delays_ns,10.909
mimo_demod,period_ns,0.909
mimo_demod,power_mw,27.7161
mimo_demod,setup_slack_ns,0.004446
mimo_demod,synth_cells,94737
mimo_demod,timed_endpoints,99702
mimo_demod,wire_length_um,928098
mimo_demod_compact,bench_cell_cycles,170.667
mimo_demod_compact,bench_lanes,3
mimo_demod_compact,cell_area_um2,17129.6
mimo_demod_compact,core_area_um2,42169.9
mimo_demod_compact,die_area_um2,43992.2
mimo_demod_compact,excepted_endpoints,4
mimo_demod_compact,exceptions,3
mimo_demod_compact,hold_slack_ns,0.005518
mimo_demod_compact,lane_cycles,512.001
mimo_demod_compact,max_delays_ns,10.909
mimo_demod_compact,period_ns,0.909
mimo_demod_compact,power_mw,27.8548
mimo_demod_compact,setup_slack_ns,0.013495
mimo_demod_compact,synth_cells,94737
mimo_demod_compact,timed_endpoints,99702
mimo_demod_compact,wire_length_um,942897
