name,figure,value
kcp_lane,bench_step_cycles,5091
kcp_lane,cell_area_um2,388302
kcp_lane,core_area_um2,586544
kcp_lane,die_area_um2,603044
kcp_lane,excepted_endpoints,0
kcp_lane,exceptions,2
kcp_lane,hold_slack_ns,0.061353
kcp_lane,period_ns,10
kcp_lane,power_mw,18.6647
kcp_lane,setup_slack_ns,0.978813
kcp_lane,synth_cells,25186
kcp_lane,timed_endpoints,36482
kcp_lane,wire_length_um,1.4173e+06
kcp_top,bench_step_cycles,5091
kcp_top,cell_area_um2,400165
kcp_top,core_area_um2,6.80974e+06
kcp_top,die_area_um2,6.92248e+06
kcp_top,excepted_endpoints,8
kcp_top,exceptions,4
kcp_top,hold_slack_ns,0.09625
kcp_top,max_delays_ns,5
kcp_top,own_cells_power_mw,42.8001
kcp_top,period_ns,10
kcp_top,power_mw,201.824
kcp_top,setup_slack_ns,0.121792
kcp_top,synth_cells,24805
kcp_top,timed_endpoints,28494
kcp_top,wire_length_um,4.44697e+06
