name,figure,value
salzburg_de,bench_cycles,14160
salzburg_de,bench_cycles_per_estimate,50.71
salzburg_de,bench_engines,3
salzburg_de,cell_area_um2,1.44117e+06
salzburg_de,core_area_um2,2.98215e+06
salzburg_de,cycles_per_estimate_per_engine,152.13
salzburg_de,die_area_um2,3.05782e+06
salzburg_de,excepted_endpoints,6240
salzburg_de,exceptions,20
salzburg_de,hold_slack_ns,0.086746
salzburg_de,max_delays_ns,66.25
salzburg_de,period_ns,6.25
salzburg_de,power_mw,81.9994
salzburg_de,setup_slack_ns,0.211405
salzburg_de,synth_cells,90876
salzburg_de,timed_endpoints,41033
salzburg_de,wire_length_um,5.90054e+06
