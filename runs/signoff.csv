name,figure,value
grs_lane,bench_line_units,8
grs_lane,bench_pixels_per_cycle,31.4774
grs_lane,cell_area_um2,3065.12
grs_lane,core_area_um2,5878.66
grs_lane,die_area_um2,6219.24
grs_lane,excepted_endpoints,0
grs_lane,exceptions,4
grs_lane,hold_slack_ns,0.009915
grs_lane,period_ns,0.68
grs_lane,power_mw,22.0974
grs_lane,setup_slack_ns,0.016721
grs_lane,synth_cells,17895
grs_lane,timed_endpoints,15894
grs_lane,wire_length_um,92232.9
grs_tile_fetch,bench_line_units,8
grs_tile_fetch,bench_pixels_per_cycle,31.4774
grs_tile_fetch,cell_area_um2,3395.48
grs_tile_fetch,core_area_um2,15502.4
grs_tile_fetch,die_area_um2,16045.2
grs_tile_fetch,excepted_endpoints,0
grs_tile_fetch,exceptions,4
grs_tile_fetch,hold_slack_ns,0.008215
grs_tile_fetch,period_ns,0.68
grs_tile_fetch,power_mw,68.9335
grs_tile_fetch,setup_slack_ns,0.012285
grs_tile_fetch,synth_cells,18418
grs_tile_fetch,timed_endpoints,15926
grs_tile_fetch,wire_length_um,277840
grs_top,bench_line_units,8
grs_top,bench_pixels_per_cycle,31.4774
grs_top,cell_area_um2,4916.62
grs_top,core_area_um2,42453.2
grs_top,die_area_um2,73120.7
grs_top,excepted_endpoints,1110
grs_top,exceptions,12
grs_top,hold_slack_ns,0.008749
grs_top,max_delays_ns,2.68
grs_top,period_ns,0.68
grs_top,power_mw,194.953
grs_top,setup_slack_ns,0.009756
grs_top,synth_cells,21387
grs_top,throughput_ratio,0.999999
grs_top,timed_endpoints,31782
grs_top,wire_length_um,233472
