name,figure,value
ssa_lane,bench_elastic_fast_receive_gbps,18.51
ssa_lane,bench_elastic_slow_receive_gbps,18.5
ssa_lane,cell_area_um2,3788.83
ssa_lane,core_area_um2,5006.19
ssa_lane,die_area_um2,5334.88
ssa_lane,excepted_endpoints,986
ssa_lane,exceptions,21
ssa_lane,hold_slack_ns,0.0078
ssa_lane,max_delays_ns,9.166
ssa_lane,period_ns,0.83325
ssa_lane,power_mw,3.4051
ssa_lane,setup_slack_ns,0.005544
ssa_lane,synth_cells,14321
ssa_lane,timed_endpoints,27614
ssa_lane,wire_length_um,96339
