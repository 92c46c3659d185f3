name,figure,value
zfa_lane,bench_bytes_per_cycle,52.203
zfa_lane,bench_cycles,6277
zfa_lane,bench_incompressible_bytes_per_cycle,59.839
zfa_lane,bench_lanes,6
zfa_lane,cell_area_um2,10626.8
zfa_lane,core_area_um2,34316.8
zfa_lane,die_area_um2,34742.7
zfa_lane,die_aspect,2.00123
zfa_lane,excepted_endpoints,32
zfa_lane,exceptions,4
zfa_lane,hold_slack_ns,0.01742
zfa_lane,period_ns,1
zfa_lane,power_mw,69.9816
zfa_lane,setup_slack_ns,0.045033
zfa_lane,synth_cells,49667
zfa_lane,timed_endpoints,56008
zfa_lane,wire_length_um,552010
zfa_lane_b0,bench_bytes_per_cycle,52.203
zfa_lane_b0,bench_cycles,6277
zfa_lane_b0,bench_incompressible_bytes_per_cycle,59.839
zfa_lane_b0,bench_lanes,6
zfa_lane_b0,cell_area_um2,10626.8
zfa_lane_b0,core_area_um2,34316.8
zfa_lane_b0,die_area_um2,34742.7
zfa_lane_b0,die_aspect,2.00123
zfa_lane_b0,excepted_endpoints,32
zfa_lane_b0,exceptions,4
zfa_lane_b0,hold_slack_ns,0.01242
zfa_lane_b0,period_ns,1
zfa_lane_b0,power_mw,69.9816
zfa_lane_b0,setup_slack_ns,0.045033
zfa_lane_b0,synth_cells,49667
zfa_lane_b0,timed_endpoints,56008
zfa_lane_b0,wire_length_um,552010
zfa_top,bench_bytes_per_cycle,52.203
zfa_top,bench_cycles,6277
zfa_top,bench_incompressible_bytes_per_cycle,59.839
zfa_top,bench_lanes,6
zfa_top,bytes_per_cycle_per_lane,8.7005
zfa_top,cell_area_um2,12029.4
zfa_top,core_area_um2,219546
zfa_top,die_area_um2,331031
zfa_top,die_aspect,2
zfa_top,excepted_endpoints,572
zfa_top,exceptions,20
zfa_top,hold_slack_ns,0.009922
zfa_top,max_delays_ns,11
zfa_top,period_ns,1
zfa_top,power_mw,457.714
zfa_top,setup_slack_ns,0.020192
zfa_top,synth_cells,33438
zfa_top,timed_endpoints,64348
zfa_top,wire_length_um,1.62659e+06
zfa_top_b0,bench_bytes_per_cycle,52.203
zfa_top_b0,bench_cycles,6277
zfa_top_b0,bench_incompressible_bytes_per_cycle,59.839
zfa_top_b0,bench_lanes,6
zfa_top_b0,bytes_per_cycle_per_lane,8.7005
zfa_top_b0,cell_area_um2,12029.5
zfa_top_b0,cells_changed,3
zfa_top_b0,core_area_um2,219546
zfa_top_b0,die_area_um2,331031
zfa_top_b0,die_aspect,2
zfa_top_b0,excepted_endpoints,572
zfa_top_b0,exceptions,20
zfa_top_b0,hold_slack_ns,0.004922
zfa_top_b0,max_delays_ns,11
zfa_top_b0,period_ns,1
zfa_top_b0,power_mw,457.714
zfa_top_b0,setup_slack_ns,0.020192
zfa_top_b0,synth_cells,33438
zfa_top_b0,timed_endpoints,64348
zfa_top_b0,wire_length_um,1.6266e+06
