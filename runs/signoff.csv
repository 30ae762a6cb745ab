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
grs_tile_fetch,bench_line_units,8
grs_tile_fetch,bench_pixels_per_cycle,31.4774
grs_tile_fetch,cell_area_um2,3508.47
grs_tile_fetch,core_area_um2,14997.1
grs_tile_fetch,die_area_um2,15530.8
grs_tile_fetch,excepted_endpoints,0
grs_tile_fetch,exceptions,4
grs_tile_fetch,hold_slack_ns,0.007792
grs_tile_fetch,period_ns,0.68
grs_tile_fetch,power_mw,93.1742
grs_tile_fetch,setup_slack_ns,-0.010644
grs_tile_fetch,synth_cells,19999
grs_tile_fetch,timed_endpoints,15844
grs_tile_fetch,wire_length_um,283747
grs_top,bench_line_units,8
grs_top,bench_pixels_per_cycle,31.4774
grs_top,cell_area_um2,4837.79
grs_top,core_area_um2,41729.1
grs_top,die_area_um2,70016.7
grs_top,excepted_endpoints,1106
grs_top,exceptions,12
grs_top,hold_slack_ns,-0.053272
grs_top,max_delays_ns,2.68
grs_top,period_ns,0.68
grs_top,power_mw,192.47
grs_top,setup_slack_ns,0.042308
grs_top,synth_cells,21325
grs_top,throughput_ratio,0.999999
grs_top,timed_endpoints,31774
grs_top,wire_length_um,210396
