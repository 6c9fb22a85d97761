name,figure,value
hortator,bench_cycles,88115
hortator,bench_lanes,3
hortator,bench_weights_per_cycle,95.57
hortator,cell_area_um2,11691.5
hortator,core_area_um2,60527.8
hortator,die_area_um2,62694.9
hortator,excepted_endpoints,10724
hortator,exceptions,15
hortator,hold_slack_ns,0.005785
hortator,max_delays_ns,10.889
hortator,period_ns,0.889
hortator,power_mw,107.862
hortator,setup_slack_ns,0.011247
hortator,sustained_fraction_of_peak,0.995521
hortator,synth_cells,70238
hortator,timed_endpoints,47953
hortator,wire_length_um,952779
