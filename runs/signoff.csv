name,figure,value
sulafat_comp,bench_cycles,56818
sulafat_comp,bench_fill_cycles,541
sulafat_comp,bench_pixels_per_cycle,0.999024
sulafat_comp,bench_steady_end_ns,45423.5
sulafat_comp,bench_steady_start_ns,14558.7
sulafat_comp,cell_area_um2,8529.53
sulafat_comp,core_area_um2,62651.6
sulafat_comp,die_area_um2,64739.1
sulafat_comp,excepted_endpoints,2184
sulafat_comp,exceptions,12
sulafat_comp,hold_slack_ns,0.005345
sulafat_comp,max_delays_ns,0.941
sulafat_comp,period_ns,0.941
sulafat_comp,power_mw,103.028
sulafat_comp,setup_slack_ns,0.03835
sulafat_comp,synth_cells,36781
sulafat_comp,timed_endpoints,51104
sulafat_comp,wire_length_um,431205
