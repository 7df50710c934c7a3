name,figure,value
salzburg_de,bench_cycles,14160
salzburg_de,bench_cycles_per_estimate,50.71
salzburg_de,bench_engines,3
salzburg_de,cell_area_um2,1.45283e+06
salzburg_de,core_area_um2,2.98215e+06
salzburg_de,cycles_per_estimate_per_engine,152.13
salzburg_de,die_area_um2,3.05782e+06
salzburg_de,excepted_endpoints,6186
salzburg_de,exceptions,20
salzburg_de,hold_slack_ns,0.039438
salzburg_de,max_delays_ns,66.25
salzburg_de,period_ns,6.25
salzburg_de,power_mw,81.861
salzburg_de,setup_slack_ns,0.141008
salzburg_de,synth_cells,90726
salzburg_de,timed_endpoints,40991
salzburg_de,wire_length_um,5.77517e+06
salzburg_de-eco,bench_cycles,14160
salzburg_de-eco,bench_cycles_per_estimate,50.71
salzburg_de-eco,bench_engines,3
salzburg_de-eco,cell_area_um2,1.45513e+06
salzburg_de-eco,core_area_um2,2.98215e+06
salzburg_de-eco,cycles_per_estimate_per_engine,152.13
salzburg_de-eco,die_area_um2,3.05782e+06
salzburg_de-eco,eco_cells_changed,126
salzburg_de-eco,excepted_endpoints,6198
salzburg_de-eco,exceptions,20
salzburg_de-eco,hold_slack_ns,0.039688
salzburg_de-eco,max_delays_ns,66.25
salzburg_de-eco,period_ns,6.25
salzburg_de-eco,power_mw,81.9812
salzburg_de-eco,setup_slack_ns,0.123628
salzburg_de-eco,synth_cells,90806
salzburg_de-eco,timed_endpoints,41027
salzburg_de-eco,wire_length_um,5.79791e+06
salzburg_de_e4,bench_cycles,11856
salzburg_de_e4,bench_cycles_per_estimate,38.03
salzburg_de_e4,bench_engines,4
salzburg_de_e4,cell_area_um2,1.92191e+06
salzburg_de_e4,core_area_um2,3.89549e+06
salzburg_de_e4,cycles_per_estimate_per_engine,152.12
salzburg_de_e4,die_area_um2,3.98192e+06
salzburg_de_e4,excepted_endpoints,7666
salzburg_de_e4,exceptions,20
salzburg_de_e4,hold_slack_ns,0.071998
salzburg_de_e4,max_delays_ns,66.25
salzburg_de_e4,period_ns,6.25
salzburg_de_e4,power_mw,97.7266
salzburg_de_e4,setup_slack_ns,0.040021
salzburg_de_e4,synth_cells,119386
salzburg_de_e4,timed_endpoints,52153
salzburg_de_e4,wire_length_um,7.76991e+06
salzburg_de_e4-eco,bench_cycles,11856
salzburg_de_e4-eco,bench_cycles_per_estimate,38.03
salzburg_de_e4-eco,bench_engines,4
salzburg_de_e4-eco,cell_area_um2,1.92191e+06
salzburg_de_e4-eco,core_area_um2,3.89549e+06
salzburg_de_e4-eco,cycles_per_estimate_per_engine,152.12
salzburg_de_e4-eco,die_area_um2,3.98192e+06
salzburg_de_e4-eco,eco_cells_changed,0
salzburg_de_e4-eco,excepted_endpoints,7666
salzburg_de_e4-eco,exceptions,20
salzburg_de_e4-eco,hold_slack_ns,0.071994
salzburg_de_e4-eco,max_delays_ns,66.25
salzburg_de_e4-eco,period_ns,6.25
salzburg_de_e4-eco,power_mw,97.8186
salzburg_de_e4-eco,setup_slack_ns,0.040035
salzburg_de_e4-eco,synth_cells,119567
salzburg_de_e4-eco,timed_endpoints,52169
salzburg_de_e4-eco,wire_length_um,7.78968e+06
