name,figure,value
sulafat_comp,bench_cycles,56741
sulafat_comp,bench_fill_cycles,541
sulafat_comp,bench_pixels_per_cycle,0.999024
sulafat_comp,bench_steady_end_ns,45298.3
sulafat_comp,bench_steady_start_ns,14433.5
sulafat_comp,cell_area_um2,7627.16
sulafat_comp,core_area_um2,62651.6
sulafat_comp,die_area_um2,64739.1
sulafat_comp,excepted_endpoints,2192
sulafat_comp,exceptions,15
sulafat_comp,hold_slack_ns,0.006206
sulafat_comp,max_delays_ns,0.941
sulafat_comp,period_ns,0.941
sulafat_comp,power_mw,101.347
sulafat_comp,setup_slack_ns,0.034498
sulafat_comp,synth_cells,36874
sulafat_comp,timed_endpoints,62686
sulafat_comp,wire_length_um,419969
sulafat_comp_eco,bench_cycles,56741
sulafat_comp_eco,bench_fill_cycles,541
sulafat_comp_eco,bench_pixels_per_cycle,0.999024
sulafat_comp_eco,bench_steady_end_ns,45298.3
sulafat_comp_eco,bench_steady_start_ns,14433.5
sulafat_comp_eco,cell_area_um2,7634.18
sulafat_comp_eco,core_area_um2,62651.6
sulafat_comp_eco,die_area_um2,64739.1
sulafat_comp_eco,excepted_endpoints,2200
sulafat_comp_eco,exceptions,15
sulafat_comp_eco,hold_slack_ns,0.006254
sulafat_comp_eco,max_delays_ns,0.941
sulafat_comp_eco,period_ns,0.941
sulafat_comp_eco,power_mw,101.355
sulafat_comp_eco,setup_slack_ns,0.034416
sulafat_comp_eco,synth_cells,36976
sulafat_comp_eco,timed_endpoints,62716
sulafat_comp_eco,wire_length_um,420672
