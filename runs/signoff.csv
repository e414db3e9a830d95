name,figure,value
kcp_lane,bench_step_cycles,5091
kcp_lane,cell_area_um2,383438
kcp_lane,core_area_um2,586544
kcp_lane,die_area_um2,603044
kcp_lane,excepted_endpoints,0
kcp_lane,exceptions,1
kcp_lane,hold_slack_ns,0.063713
kcp_lane,period_ns,10
kcp_lane,power_mw,17.7733
kcp_lane,setup_slack_ns,1.26897
kcp_lane,synth_cells,24665
kcp_lane,timed_endpoints,45367
kcp_lane,wire_length_um,1.39184e+06
kcp_top,bench_step_cycles,5091
kcp_top,cell_area_um2,412746
kcp_top,core_area_um2,6.80974e+06
kcp_top,die_area_um2,6.92248e+06
kcp_top,excepted_endpoints,8
kcp_top,exceptions,3
kcp_top,hold_slack_ns,0.068564
kcp_top,max_delays_ns,5
kcp_top,own_cells_power_mw,42.9494
kcp_top,period_ns,10
kcp_top,power_mw,198.41
kcp_top,setup_slack_ns,0.212294
kcp_top,synth_cells,24743
kcp_top,timed_endpoints,36022
kcp_top,wire_length_um,4.59299e+06
kcp_top_eco,bench_step_cycles,5091
kcp_top_eco,cell_area_um2,412746
kcp_top_eco,core_area_um2,6.80974e+06
kcp_top_eco,die_area_um2,6.92248e+06
kcp_top_eco,excepted_endpoints,8
kcp_top_eco,exceptions,3
kcp_top_eco,hold_slack_ns,0.066174
kcp_top_eco,max_delays_ns,5
kcp_top_eco,own_cells_power_mw,42.9807
kcp_top_eco,period_ns,10
kcp_top_eco,power_mw,198.441
kcp_top_eco,setup_slack_ns,0.206106
kcp_top_eco,synth_cells,24802
kcp_top_eco,timed_endpoints,36030
kcp_top_eco,wire_length_um,4.61285e+06
