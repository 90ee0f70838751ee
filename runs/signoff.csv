name,figure,value
dpe_engine,bench_lanes,1
dpe_engine,bench_tile_cycles,11775
dpe_engine,cell_area_um2,11799.8
dpe_engine,core_area_um2,42514.7
dpe_engine,die_area_um2,43465.3
dpe_engine,excepted_endpoints,0
dpe_engine,exceptions,3
dpe_engine,hold_slack_ns,0.010201
dpe_engine,period_ns,0.7407
dpe_engine,power_mw,164.758
dpe_engine,setup_slack_ns,0.012674
dpe_engine,synth_cells,64457
dpe_engine,tile_lane_cycles,11775
dpe_engine,timed_endpoints,76697
dpe_engine,wire_length_um,579760
dpe_top,bench_lanes,1
dpe_top,bench_tile_cycles,11775
dpe_top,cell_area_um2,16816.7
dpe_top,core_area_um2,47869
dpe_top,die_area_um2,319236
dpe_top,excepted_endpoints,76
dpe_top,exceptions,11
dpe_top,hold_slack_ns,0.012033
dpe_top,max_delays_ns,1.6498
dpe_top,period_ns,0.7407
dpe_top,power_mw,1005.35
dpe_top,setup_slack_ns,-0.118096
dpe_top,synth_cells,57239
dpe_top,tile_lane_cycles,11775
dpe_top,timed_endpoints,140705
dpe_top,wire_length_um,1.52423e+06
