name,figure,value
kcp_lane,bench_step_cycles,5091
kcp_lane,cell_area_um2,380708
kcp_lane,core_area_um2,586544
kcp_lane,die_area_um2,603044
kcp_lane,excepted_endpoints,0
kcp_lane,exceptions,2
kcp_lane,hold_slack_ns,0.057876
kcp_lane,period_ns,10
kcp_lane,power_mw,17.6607
kcp_lane,setup_slack_ns,1.21137
kcp_lane,synth_cells,24665
kcp_lane,timed_endpoints,36146
kcp_lane,wire_length_um,1.38758e+06
kcp_top,bench_step_cycles,5091
kcp_top,cell_area_um2,396340
kcp_top,core_area_um2,6.80974e+06
kcp_top,die_area_um2,6.92248e+06
kcp_top,excepted_endpoints,8
kcp_top,exceptions,4
kcp_top,hold_slack_ns,0.034735
kcp_top,max_delays_ns,5
kcp_top,own_cells_power_mw,39.1179
kcp_top,period_ns,10
kcp_top,power_mw,194.128
kcp_top,setup_slack_ns,0.360616
kcp_top,synth_cells,24731
kcp_top,timed_endpoints,28430
kcp_top,wire_length_um,4.3353e+06
