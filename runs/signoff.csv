name,figure,value
pic_engine,bench_bist_cycles,10362
pic_engine,bench_cycles_per_particle,1.571
pic_engine,bench_multipliers,6
pic_engine,bench_particle_interval,10
pic_engine,bench_unit_gap_cycles,1937
pic_engine,cell_area_um2,8796.26
pic_engine,core_area_um2,191793
pic_engine,die_area_um2,192394
pic_engine,excepted_endpoints,208
pic_engine,exceptions,19
pic_engine,hold_slack_ns,0.009803
pic_engine,max_delays_ns,1
pic_engine,particle_slots,60
pic_engine,period_ns,1
pic_engine,power_mw,486.448
pic_engine,setup_slack_ns,0.028735
pic_engine,synth_cells,31032
pic_engine,timed_endpoints,114388
pic_engine,wire_length_um,700210
pic_engine_eco1,bench_bist_cycles,10362
pic_engine_eco1,bench_cycles_per_particle,1.571
pic_engine_eco1,bench_multipliers,6
pic_engine_eco1,bench_particle_interval,10
pic_engine_eco1,bench_unit_gap_cycles,1937
pic_engine_eco1,cell_area_um2,8833.99
pic_engine_eco1,core_area_um2,191793
pic_engine_eco1,die_area_um2,192394
pic_engine_eco1,excepted_endpoints,208
pic_engine_eco1,exceptions,19
pic_engine_eco1,hold_slack_ns,0.009343
pic_engine_eco1,max_delays_ns,1
pic_engine_eco1,particle_slots,60
pic_engine_eco1,period_ns,1
pic_engine_eco1,power_mw,491.4
pic_engine_eco1,setup_slack_ns,0.035895
pic_engine_eco1,synth_cells,31263
pic_engine_eco1,timed_endpoints,98703
pic_engine_eco1,wire_length_um,705721
pic_engine_eco2,bench_bist_cycles,10362
pic_engine_eco2,bench_cycles_per_particle,1.571
pic_engine_eco2,bench_multipliers,6
pic_engine_eco2,bench_particle_interval,10
pic_engine_eco2,bench_unit_gap_cycles,1937
pic_engine_eco2,cell_area_um2,8796.26
pic_engine_eco2,core_area_um2,191793
pic_engine_eco2,die_area_um2,192394
pic_engine_eco2,excepted_endpoints,208
pic_engine_eco2,exceptions,19
pic_engine_eco2,hold_slack_ns,0.009803
pic_engine_eco2,max_delays_ns,1
pic_engine_eco2,particle_slots,60
pic_engine_eco2,period_ns,1
pic_engine_eco2,power_mw,486.451
pic_engine_eco2,setup_slack_ns,0.031931
pic_engine_eco2,synth_cells,31061
pic_engine_eco2,timed_endpoints,114391
pic_engine_eco2,wire_length_um,700736
push_tile,bench_bist_cycles,10247
push_tile,bench_multipliers,6
push_tile,bench_particle_interval,10
push_tile,bench_unit_gap_cycles,532
push_tile,cell_area_um2,4313.22
push_tile,core_area_um2,18363.7
push_tile,die_area_um2,18554.5
push_tile,excepted_endpoints,0
push_tile,exceptions,4
push_tile,hold_slack_ns,0.009031
push_tile,particle_slots,60
push_tile,period_ns,1
push_tile,power_mw,58.3655
push_tile,setup_slack_ns,0.024764
push_tile,synth_cells,23081
push_tile,timed_endpoints,39739
push_tile,wire_length_um,237627
