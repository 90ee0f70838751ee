name,figure,value
dpe_engine,bench_lanes,1
dpe_engine,bench_tile_cycles,11775
dpe_engine,cell_area_um2,11900.3
dpe_engine,core_area_um2,42514.7
dpe_engine,die_area_um2,43465.3
dpe_engine,excepted_endpoints,0
dpe_engine,exceptions,3
dpe_engine,hold_slack_ns,0.010269
dpe_engine,period_ns,0.7407
dpe_engine,power_mw,164.828
dpe_engine,setup_slack_ns,0.006165
dpe_engine,synth_cells,64457
dpe_engine,tile_lane_cycles,11775
dpe_engine,timed_endpoints,76697
dpe_engine,wire_length_um,600933
dpe_engine_b0,bench_lanes,1
dpe_engine_b0,bench_tile_cycles,11775
dpe_engine_b0,cell_area_um2,11914.2
dpe_engine_b0,core_area_um2,42514.7
dpe_engine_b0,die_area_um2,43465.3
dpe_engine_b0,excepted_endpoints,0
dpe_engine_b0,exceptions,3
dpe_engine_b0,hold_slack_ns,0.005269
dpe_engine_b0,period_ns,0.7407
dpe_engine_b0,power_mw,164.862
dpe_engine_b0,setup_slack_ns,0.020012
dpe_engine_b0,synth_cells,64457
dpe_engine_b0,tile_lane_cycles,11775
dpe_engine_b0,timed_endpoints,76697
dpe_engine_b0,wire_length_um,601063
dpe_top,bench_lanes,1
dpe_top,bench_tile_cycles,11775
dpe_top,cell_area_um2,16945.2
dpe_top,core_area_um2,47869
dpe_top,die_area_um2,319236
dpe_top,excepted_endpoints,2652
dpe_top,exceptions,13
dpe_top,hold_slack_ns,0.012049
dpe_top,max_delays_ns,1.6498
dpe_top,multicycles,3
dpe_top,period_ns,0.7407
dpe_top,power_mw,1006.19
dpe_top,setup_slack_ns,0.000557
dpe_top,synth_cells,57374
dpe_top,tile_lane_cycles,11775
dpe_top,timed_endpoints,140685
dpe_top,wire_length_um,1.51505e+06
dpe_top_b0,bench_lanes,1
dpe_top_b0,bench_tile_cycles,11775
dpe_top_b0,cell_area_um2,16952.9
dpe_top_b0,core_area_um2,47869
dpe_top_b0,die_area_um2,319236
dpe_top_b0,excepted_endpoints,2652
dpe_top_b0,exceptions,13
dpe_top_b0,hold_slack_ns,0.007037
dpe_top_b0,max_delays_ns,1.6498
dpe_top_b0,multicycles,3
dpe_top_b0,period_ns,0.7407
dpe_top_b0,power_mw,1006.4
dpe_top_b0,setup_slack_ns,0.003685
dpe_top_b0,synth_cells,57374
dpe_top_b0,tile_lane_cycles,11775
dpe_top_b0,timed_endpoints,140679
dpe_top_b0,wire_length_um,1.5152e+06
