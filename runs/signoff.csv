name,figure,value
rta,bench_credit_return_cycles,6
rta,bench_cycles_per_flit,8
rta,cell_area_um2,6681.74
rta,core_area_um2,24036.5
rta,die_area_um2,31180.5
rta,excepted_endpoints,2040
rta,exceptions,12
rta,hold_slack_ns,0.01634
rta,max_delays_ns,10.0735
rta,period_ns,0.94118
rta,power_mw,122.475
rta,setup_slack_ns,0.072559
rta,synth_cells,29941
rta,timed_endpoints,37454
rta,wire_length_um,475556
rta_eco,bench_credit_return_cycles,6
rta_eco,bench_cycles_per_flit,8
rta_eco,bench_reserve_cycles_per_flit,8.533
rta_eco,cell_area_um2,6686.75
rta_eco,core_area_um2,24036.5
rta_eco,die_area_um2,31180.5
rta_eco,excepted_endpoints,2040
rta_eco,exceptions,12
rta_eco,hold_slack_ns,0.016345
rta_eco,max_delays_ns,10.0735
rta_eco,period_ns,0.94118
rta_eco,power_mw,122.487
rta_eco,setup_slack_ns,0.06738
rta_eco,synth_cells,29981
rta_eco,timed_endpoints,37458
rta_eco,wire_length_um,476893
