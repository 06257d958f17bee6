name,figure,value
rta,bench_credit_return_cycles,6
rta,bench_cycles_per_flit,8
rta,cell_area_um2,6552.18
rta,core_area_um2,24008.6
rta,die_area_um2,31180.5
rta,excepted_endpoints,2040
rta,exceptions,12
rta,hold_slack_ns,0.000663
rta,max_delays_ns,10.0735
rta,period_ns,0.94118
rta,power_mw,121.836
rta,setup_slack_ns,0.046912
rta,synth_cells,29703
rta,timed_endpoints,37438
rta,wire_length_um,471645
