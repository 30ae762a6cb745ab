name,figure,value
grs_lane,bench_line_units,8
grs_lane,bench_pixels_per_cycle,31.4774
grs_lane,cell_area_um2,3205.27
grs_lane,core_area_um2,5381.3
grs_lane,die_area_um2,5706.5
grs_lane,excepted_endpoints,0
grs_lane,exceptions,4
grs_lane,hold_slack_ns,0.010337
grs_lane,period_ns,0.68
grs_lane,power_mw,36.6384
grs_lane,setup_slack_ns,0.01713
grs_lane,synth_cells,19874
grs_lane,timed_endpoints,15838
grs_lane,wire_length_um,97044.5
