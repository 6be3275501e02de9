name,figure,value
sulafat_comp,bench_cycles,56813
sulafat_comp,bench_fill_cycles,535
sulafat_comp,bench_pixels_per_cycle,0.999024
sulafat_comp,bench_steady_end_ns,45417.8
sulafat_comp,bench_steady_start_ns,14553
sulafat_comp,cell_area_um2,8425.9
sulafat_comp,core_area_um2,62651.6
sulafat_comp,die_area_um2,64739.1
sulafat_comp,excepted_endpoints,2180
sulafat_comp,exceptions,12
sulafat_comp,hold_slack_ns,0.009601
sulafat_comp,max_delays_ns,0.941
sulafat_comp,period_ns,0.941
sulafat_comp,power_mw,102.724
sulafat_comp,setup_slack_ns,0.036794
sulafat_comp,synth_cells,36695
sulafat_comp,timed_endpoints,51078
sulafat_comp,wire_length_um,424740
