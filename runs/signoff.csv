name,figure,value
dunlin_ra,bench_column_rate,1
dunlin_ra,bench_cycles,10655
dunlin_ra,bench_latency_cycles,21.66
dunlin_ra,cell_area_um2,1447.37
dunlin_ra,core_area_um2,62316.5
dunlin_ra,die_area_um2,63000
dunlin_ra,excepted_endpoints,152
dunlin_ra,exceptions,14
dunlin_ra,hold_slack_ns,0.010005
dunlin_ra,max_delays_ns,1.5
dunlin_ra,period_ns,1
dunlin_ra,power_mw,94.4702
dunlin_ra,setup_slack_ns,0.006946
dunlin_ra,synth_cells,6215
dunlin_ra,timed_endpoints,10597
dunlin_ra,wire_length_um,254738
dunlin_ra_b0,bench_column_rate,1
dunlin_ra_b0,bench_cycles,10655
dunlin_ra_b0,bench_latency_cycles,21.66
dunlin_ra_b0,cell_area_um2,1421.13
dunlin_ra_b0,core_area_um2,58471.2
dunlin_ra_b0,die_area_um2,59220
dunlin_ra_b0,excepted_endpoints,152
dunlin_ra_b0,exceptions,14
dunlin_ra_b0,hold_slack_ns,0.010101
dunlin_ra_b0,max_delays_ns,1.5
dunlin_ra_b0,period_ns,1
dunlin_ra_b0,power_mw,94.3208
dunlin_ra_b0,setup_slack_ns,0.007999
dunlin_ra_b0,synth_cells,6215
dunlin_ra_b0,timed_endpoints,10597
dunlin_ra_b0,wire_length_um,242957
lane_quad,bench_column_rate,1
lane_quad,bench_cycles,10655
lane_quad,bench_latency_cycles,21.66
lane_quad,cell_area_um2,2738.04
lane_quad,core_area_um2,6777.8
lane_quad,die_area_um2,7182
lane_quad,excepted_endpoints,444
lane_quad,exceptions,20
lane_quad,hold_slack_ns,0.007157
lane_quad,max_delays_ns,1.5
lane_quad,period_ns,1
lane_quad,power_mw,20.1276
lane_quad,setup_slack_ns,0.010435
lane_quad,synth_cells,18258
lane_quad,timed_endpoints,12495
lane_quad,wire_length_um,120209
ra_engine,bench_column_rate,1
ra_engine,bench_cycles,10655
ra_engine,bench_latency_cycles,21.66
ra_engine,cell_area_um2,7157.92
ra_engine,core_area_um2,12803.1
ra_engine,die_area_um2,13328
ra_engine,excepted_endpoints,0
ra_engine,exceptions,4
ra_engine,hold_slack_ns,0.006001
ra_engine,period_ns,1
ra_engine,power_mw,11.1457
ra_engine,setup_slack_ns,0.020743
ra_engine,synth_cells,43471
ra_engine,timed_endpoints,37614
ra_engine,wire_length_um,483948
ra_engine_b0,bench_column_rate,1
ra_engine_b0,bench_cycles,10655
ra_engine_b0,bench_latency_cycles,21.66
ra_engine_b0,cell_area_um2,7176.66
ra_engine_b0,core_area_um2,12198.8
ra_engine_b0,die_area_um2,12700
ra_engine_b0,excepted_endpoints,0
ra_engine_b0,exceptions,4
ra_engine_b0,hold_slack_ns,0.001403
ra_engine_b0,period_ns,1
ra_engine_b0,power_mw,11.1261
ra_engine_b0,setup_slack_ns,-0.002989
ra_engine_b0,synth_cells,43471
ra_engine_b0,timed_endpoints,37614
ra_engine_b0,wire_length_um,477500
