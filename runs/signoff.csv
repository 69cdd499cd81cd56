name,figure,value
mangalore_bin,bench_cycles,7818
mangalore_bin,bench_full_grid_triangles_per_cycle,0.355
mangalore_bin,bench_peak_port_triangles_per_cycle,1
mangalore_bin,bench_triangles_per_cycle,0.503
mangalore_bin,bench_triangles_per_cycle_32,0.395
mangalore_bin,cell_area_um2,16236
mangalore_bin,core_area_um2,40560.3
mangalore_bin,die_area_um2,42354.9
mangalore_bin,excepted_endpoints,512
mangalore_bin,exceptions,10
mangalore_bin,hold_slack_ns,0.012122
mangalore_bin,max_delays_ns,0.9375
mangalore_bin,period_ns,0.9375
mangalore_bin,power_mw,40.3512
mangalore_bin,setup_slack_ns,0.03797
mangalore_bin,synth_cells,88200
mangalore_bin,timed_endpoints,89320
mangalore_bin,wire_length_um,775440
mangalore_bin-fast,bench_cycles,8042
mangalore_bin-fast,bench_full_grid_triangles_per_cycle,0.355
mangalore_bin-fast,bench_peak_port_triangles_per_cycle,1
mangalore_bin-fast,bench_triangles_per_cycle,0.501
mangalore_bin-fast,bench_triangles_per_cycle_32,0.393
mangalore_bin-standard,bench_cycles,7818
mangalore_bin-standard,bench_full_grid_triangles_per_cycle,0.355
mangalore_bin-standard,bench_peak_port_triangles_per_cycle,1
mangalore_bin-standard,bench_triangles_per_cycle,0.503
mangalore_bin-standard,bench_triangles_per_cycle_32,0.395
