name,figure,value
lane,bench_cycles_per_sample,6
lane,bench_lag_cycles,240
lane,cell_area_um2,1.8705e+06
lane,core_area_um2,3.58524e+06
lane,die_area_um2,3.61881e+06
lane,excepted_endpoints,6
lane,exceptions,6
lane,hold_slack_ns,0.04019
lane,max_delays_ns,7.2727
lane,period_ns,7.2727
lane,power_mw,102.091
lane,setup_slack_ns,0.023647
lane,synth_cells,157823
lane,timed_endpoints,89113
lane,wire_length_um,4.90881e+06
suppressor,bench_cycles_per_sample,6
suppressor,bench_lag_cycles,240
suppressor,cell_area_um2,119740
suppressor,core_area_um2,1.66327e+07
suppressor,die_area_um2,1.6706e+07
suppressor,excepted_endpoints,210
suppressor,exceptions,15
suppressor,hold_slack_ns,0.063118
suppressor,max_delays_ns,27.2727
suppressor,period_ns,7.2727
suppressor,power_mw,431.791
suppressor,setup_slack_ns,0.080771
suppressor,synth_cells,2245
suppressor,timed_endpoints,5928
suppressor,wire_length_um,1.88608e+06
