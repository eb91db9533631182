name,figure,value
ssa_lane,bench_elastic_fast_receive_gbps,18.51
ssa_lane,bench_elastic_slow_receive_gbps,18.5
ssa_lane,cell_area_um2,3842.94
ssa_lane,core_area_um2,5019.72
ssa_lane,die_area_um2,5348.99
ssa_lane,excepted_endpoints,960
ssa_lane,exceptions,21
ssa_lane,hold_slack_ns,0.010344
ssa_lane,max_delays_ns,9.166
ssa_lane,period_ns,0.83325
ssa_lane,power_mw,3.37225
ssa_lane,setup_slack_ns,0.009171
ssa_lane,synth_cells,14362
ssa_lane,timed_endpoints,27644
ssa_lane,wire_length_um,95829.4
ssa_lane_1300,bench_elastic_fast_receive_gbps,18.51
ssa_lane_1300,bench_elastic_slow_receive_gbps,18.5
ssa_lane_1300,cell_area_um2,3815.85
ssa_lane_1300,core_area_um2,5006.19
ssa_lane_1300,die_area_um2,5334.88
ssa_lane_1300,excepted_endpoints,990
ssa_lane_1300,exceptions,22
ssa_lane_1300,hold_slack_ns,0.008748
ssa_lane_1300,max_delays_ns,9.102
ssa_lane_1300,period_ns,0.7692
ssa_lane_1300,power_mw,3.41338
ssa_lane_1300,setup_slack_ns,0.060318
ssa_lane_1300,synth_cells,14293
ssa_lane_1300,timed_endpoints,27618
ssa_lane_1300,wire_length_um,94752.6
ssa_lane_eco1,bench_elastic_fast_receive_gbps,18.51
ssa_lane_eco1,bench_elastic_slow_receive_gbps,18.5
ssa_lane_eco1,cell_area_um2,3798.28
ssa_lane_eco1,core_area_um2,5006.19
ssa_lane_eco1,die_area_um2,5334.88
ssa_lane_eco1,excepted_endpoints,986
ssa_lane_eco1,exceptions,21
ssa_lane_eco1,hold_slack_ns,0.009489
ssa_lane_eco1,max_delays_ns,9.166
ssa_lane_eco1,period_ns,0.83325
ssa_lane_eco1,power_mw,3.32105
ssa_lane_eco1,setup_slack_ns,0.105955
ssa_lane_eco1,synth_cells,14309
ssa_lane_eco1,timed_endpoints,27618
ssa_lane_eco1,wire_length_um,98379.4
ssa_top,bench_credit_egress_beats,2347
ssa_top,bench_credit_frames,35
ssa_top,bench_credit_frames_naked,0
ssa_top,bench_credit_frames_on_credit,35
ssa_top,bench_credit_frames_without_credit,0
ssa_top,bench_credit_withheld_egress_gbps,25.6
ssa_top,bench_credit_withheld_ingress_gbps,25.6
ssa_top,bench_credit_withheld_lane0_receive_gbps,2.82
ssa_top,bench_credit_withheld_other_lanes_transmit_gbps,22.36
ssa_top,bench_dut_egress_gbps,25.6
ssa_top,bench_dut_ingress_gbps,25.6
ssa_top,bench_header_closed_ns,52.1
ssa_top,bench_header_open_ns,48.8
ssa_top,bench_one_lane_egress_gbps,19.25
ssa_top,bench_one_lane_ingress_gbps,0.41
ssa_top,bench_two_lanes_egress_gbps,24.83
ssa_top,bench_two_lanes_ingress_gbps,0.41
ssa_top,cell_area_um2,21120.2
ssa_top,core_area_um2,116171
ssa_top,die_area_um2,117691
ssa_top,excepted_endpoints,1587
ssa_top,exceptions,22
ssa_top,hold_slack_ns,0.001022
ssa_top,max_delays_ns,9.166
ssa_top,period_ns,0.83325
ssa_top,power_mw,217.803
ssa_top,setup_slack_ns,0.036672
ssa_top,synth_cells,95532
ssa_top,timed_endpoints,108654
ssa_top,wire_length_um,1.31032e+06
ssa_top_1300,bench_credit_egress_beats,2347
ssa_top_1300,bench_credit_frames,35
ssa_top_1300,bench_credit_frames_naked,0
ssa_top_1300,bench_credit_frames_on_credit,35
ssa_top_1300,bench_credit_frames_without_credit,0
ssa_top_1300,bench_credit_withheld_egress_gbps,25.6
ssa_top_1300,bench_credit_withheld_ingress_gbps,25.6
ssa_top_1300,bench_credit_withheld_lane0_receive_gbps,2.82
ssa_top_1300,bench_credit_withheld_other_lanes_transmit_gbps,22.36
ssa_top_1300,bench_dut_egress_gbps,25.6
ssa_top_1300,bench_dut_ingress_gbps,25.6
ssa_top_1300,bench_header_closed_ns,48.7
ssa_top_1300,bench_header_open_ns,45.4
ssa_top_1300,bench_one_lane_egress_gbps,19.25
ssa_top_1300,bench_one_lane_ingress_gbps,0.41
ssa_top_1300,bench_two_lanes_egress_gbps,25.6
ssa_top_1300,bench_two_lanes_ingress_gbps,0.41
ssa_top_1300,cell_area_um2,20447.6
ssa_top_1300,core_area_um2,116054
ssa_top_1300,die_area_um2,117573
ssa_top_1300,excepted_endpoints,1599
ssa_top_1300,exceptions,22
ssa_top_1300,hold_slack_ns,0.010032
ssa_top_1300,max_delays_ns,9.102
ssa_top_1300,period_ns,0.7692
ssa_top_1300,power_mw,233.97
ssa_top_1300,setup_slack_ns,0.041023
ssa_top_1300,synth_cells,95296
ssa_top_1300,timed_endpoints,108646
ssa_top_1300,wire_length_um,1.25134e+06
ssa_top_eco1,bench_credit_egress_beats,2347
ssa_top_eco1,bench_credit_frames,35
ssa_top_eco1,bench_credit_frames_naked,0
ssa_top_eco1,bench_credit_frames_on_credit,35
ssa_top_eco1,bench_credit_frames_without_credit,0
ssa_top_eco1,bench_credit_withheld_egress_gbps,25.6
ssa_top_eco1,bench_credit_withheld_ingress_gbps,25.6
ssa_top_eco1,bench_credit_withheld_lane0_receive_gbps,2.82
ssa_top_eco1,bench_credit_withheld_other_lanes_transmit_gbps,22.36
ssa_top_eco1,bench_dut_egress_gbps,25.6
ssa_top_eco1,bench_dut_ingress_gbps,25.6
ssa_top_eco1,bench_header_closed_ns,52.1
ssa_top_eco1,bench_header_open_ns,48.8
ssa_top_eco1,bench_one_lane_egress_gbps,19.25
ssa_top_eco1,bench_one_lane_ingress_gbps,0.41
ssa_top_eco1,bench_two_lanes_egress_gbps,24.83
ssa_top_eco1,bench_two_lanes_ingress_gbps,0.41
ssa_top_eco1,cell_area_um2,20490.5
ssa_top_eco1,core_area_um2,116054
ssa_top_eco1,die_area_um2,117573
ssa_top_eco1,excepted_endpoints,1599
ssa_top_eco1,exceptions,22
ssa_top_eco1,hold_slack_ns,0.007239
ssa_top_eco1,max_delays_ns,9.166
ssa_top_eco1,period_ns,0.83325
ssa_top_eco1,power_mw,217.587
ssa_top_eco1,setup_slack_ns,0.059261
ssa_top_eco1,synth_cells,95905
ssa_top_eco1,timed_endpoints,108646
ssa_top_eco1,wire_length_um,1.26823e+06
