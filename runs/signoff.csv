name,figure,value
rta,bench_credit_return_cycles,6
rta,bench_cycles_per_flit,8
rta,bench_nak_after_credit_failure_cycles,13
rta,bench_nak_after_duplicate_failure_cycles,13
rta,bench_recovery_after_credit_failure_cycles,118
rta,bench_recovery_after_duplicate_failure_cycles,118
rta,bench_sideband_report_edges,3
rta,cell_area_um2,6291.05
rta,cell_power_mw,31.7368
rta,core_area_um2,24036.5
rta,die_area_um2,31180.5
rta,excepted_endpoints,1912
rta,exceptions,10
rta,hold_slack_ns,0.008777
rta,max_delays_ns,0.94118
rta,period_ns,0.94118
rta,power_mw,121.192
rta,setup_slack_ns,0.05461
rta,synth_cells,30538
rta,timed_endpoints,38052
rta,wire_length_um,496840
rta_1200,bench_credit_return_cycles,6
rta_1200,bench_cycles_per_flit,8
rta_1200,bench_nak_after_credit_failure_cycles,13
rta_1200,bench_nak_after_duplicate_failure_cycles,13
rta_1200,bench_recovery_after_credit_failure_cycles,118
rta_1200,bench_recovery_after_duplicate_failure_cycles,118
rta_1200,bench_reserve_cycles_per_flit,8.533
rta_1200,bench_sideband_report_edges,3
rta_1200,cell_area_um2,6629.86
rta_1200,cell_power_mw,37.0291
rta_1200,core_area_um2,24036.5
rta_1200,die_area_um2,31180.5
rta_1200,excepted_endpoints,1912
rta_1200,exceptions,10
rta_1200,hold_slack_ns,0.008232
rta_1200,max_delays_ns,0.83333
rta_1200,period_ns,0.83333
rta_1200,power_mw,137.837
rta_1200,setup_slack_ns,0.042907
rta_1200,synth_cells,30893
rta_1200,timed_endpoints,38056
rta_1200,wire_length_um,496294
rta_eco,bench_credit_return_cycles,6
rta_eco,bench_cycles_per_flit,8
rta_eco,bench_nak_after_credit_failure_cycles,13
rta_eco,bench_nak_after_duplicate_failure_cycles,13
rta_eco,bench_recovery_after_credit_failure_cycles,118
rta_eco,bench_recovery_after_duplicate_failure_cycles,118
rta_eco,bench_reserve_cycles_per_flit,8.533
rta_eco,bench_sideband_report_edges,3
rta_eco,cell_area_um2,6291.05
rta_eco,cell_power_mw,31.744
rta_eco,core_area_um2,24036.5
rta_eco,die_area_um2,31180.5
rta_eco,excepted_endpoints,1912
rta_eco,exceptions,10
rta_eco,hold_slack_ns,0.008777
rta_eco,max_delays_ns,0.94118
rta_eco,period_ns,0.94118
rta_eco,power_mw,121.2
rta_eco,setup_slack_ns,0.054794
rta_eco,synth_cells,30579
rta_eco,timed_endpoints,38054
rta_eco,wire_length_um,497975
