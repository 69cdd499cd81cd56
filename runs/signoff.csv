name,figure,value
mangalore_bin-fast,bench_cycles,8042
mangalore_bin-fast,bench_full_grid_triangles_per_cycle,0.355
mangalore_bin-fast,bench_peak_port_triangles_per_cycle,1
mangalore_bin-fast,bench_triangles_per_cycle,0.501
mangalore_bin-fast,bench_triangles_per_cycle_32,0.393
mangalore_bin-fast,cell_area_um2,16168.5
mangalore_bin-fast,core_area_um2,40560.3
mangalore_bin-fast,die_area_um2,42354.9
mangalore_bin-fast,energy_per_cycle_pj,36.2825
mangalore_bin-fast,excepted_endpoints,512
mangalore_bin-fast,exceptions,10
mangalore_bin-fast,hold_slack_ns,0.012454
mangalore_bin-fast,max_delays_ns,0.8333
mangalore_bin-fast,period_ns,0.8333
mangalore_bin-fast,power_mw,43.5407
mangalore_bin-fast,setup_slack_ns,0.028619
mangalore_bin-fast,synth_cells,86938
mangalore_bin-fast,timed_endpoints,89320
mangalore_bin-fast,wire_length_um,765581
mangalore_bin-standard,bench_cycles,7818
mangalore_bin-standard,bench_full_grid_triangles_per_cycle,0.355
mangalore_bin-standard,bench_peak_port_triangles_per_cycle,1
mangalore_bin-standard,bench_triangles_per_cycle,0.503
mangalore_bin-standard,bench_triangles_per_cycle_32,0.395
mangalore_bin-standard,cell_area_um2,16168.5
mangalore_bin-standard,core_area_um2,40560.3
mangalore_bin-standard,die_area_um2,42354.9
mangalore_bin-standard,energy_per_cycle_pj,38.1742
mangalore_bin-standard,excepted_endpoints,512
mangalore_bin-standard,exceptions,10
mangalore_bin-standard,hold_slack_ns,0.012454
mangalore_bin-standard,max_delays_ns,0.9375
mangalore_bin-standard,period_ns,0.9375
mangalore_bin-standard,power_mw,40.7191
mangalore_bin-standard,setup_slack_ns,0.132819
mangalore_bin-standard,synth_cells,86938
mangalore_bin-standard,timed_endpoints,89320
mangalore_bin-standard,wire_length_um,765581
