run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,record
synth_s4_first,synthesis,-1451.1,-93589.5,,,,4596.9,29098,01_trial_synthesis.rst
synth_s4,synthesis,-46.3,-1152.4,,,,4549.3,28342,01_trial_synthesis.rst
synth_s6,synthesis,-27.5,-279.0,,,,4923.1,29766,01_trial_synthesis.rst
place_block_south,placement,26.0,0.0,4.6,0,,5360.0,31718,02_regfile_arrangement.rst
place_row_south,placement,31.4,0.0,5.5,0,,5370.5,32152,02_regfile_arrangement.rst
place_block_centred,placement,35.6,0.0,5.5,0,,5332.8,31504,02_regfile_arrangement.rst
grid_m8m9_21p6,placement,33.7,0.0,8.2,0,,5355.9,31585,03_power_grid.rst
grid_m8m9_10p8,placement,28.4,0.0,5.3,0,,5361.6,31747,03_power_grid.rst
place_with_checks,placement,30.8,0.0,6.5,0,,5369.8,31803,02_regfile_arrangement.rst
signoff_s4_first,sign-off,57.7,0.0,4.5,0,0,5836.9,36574,04_clock_tree_routing.rst
signoff_s4_port_buffers,sign-off,35.8,0.0,3.1,0,0,5924.0,37610,04_clock_tree_routing.rst
signoff_s6_scan_gates,sign-off,46.6,0.0,8.5,0,0,6631.8,41693,04_clock_tree_routing.rst
place_s6,placement,29.4,0.0,6.5,0,,5847.8,33685,04_clock_tree_routing.rst
cts_trunk_s6,clock tree,-5.3,-20.5,9.1,,,6257.2,37823,04_clock_tree_routing.rst
global_route_s6,global route,-10.3,-49.7,19.8,0,,6594.0,41476,04_clock_tree_routing.rst
detail_route_s6,detailed route,13.6,0.0,6.5,0,0,6594.0,41476,04_clock_tree_routing.rst
signoff_s6,sign-off,33.6,0.0,4.3,0,0,6594.0,41476,04_clock_tree_routing.rst
detail_route_m8_5p4,detailed route,18.3,0.0,5.0,0,31,6621.5,41807,05_power_grid_drop.rst
detail_route_regfile_grid,detailed route,22.8,0.0,11.1,0,3,6619.0,41518,05_power_grid_drop.rst
signoff_regfile_grid,sign-off,54.2,0.0,10.2,0,4,6619.0,41518,05_power_grid_drop.rst
signoff_final,sign-off,46.9,0.0,0.7,0,0,6552.2,41268,07_signoff_pass.rst
detail_route_header_limit,detailed route,25.4,0.0,1.7,0,0,6658.0,42265,08_review_fixes.rst
signoff_header_limit,sign-off (timing and layout only),38.5,0.0,-2.0,0,,6658.0,42265,08_review_fixes.rst
detail_route_grt_hold_35,detailed route,26.1,0.0,-2.1,0,0,7034.6,46869,08_review_fixes.rst
detail_route_hold_repair,detailed route,30.8,0.0,16.3,0,0,6681.7,42424,08_review_fixes.rst
signoff_review_fixes,sign-off,72.6,0.0,16.3,0,0,6681.7,42424,08_review_fixes.rst
eco_fillers_kept,ECO route,-222.8,-29788.3,16.2,,0,,,09_eco_reserve.rst
eco_compare_from_registers,ECO route,-15.2,-72.9,16.3,,0,,,09_eco_reserve.rst
eco_final,ECO route,30.8,0.0,16.3,,0,6686.8,42464,09_eco_reserve.rst
rebuild_sideband_changes,detailed route,14.6,0.0,16.7,0,0,6807.6,43756,10_rebuild_routing.rst
eco_shared_window_gate,ECO route,-21.9,-80.6,16.7,,0,6812.6,43797,10_rebuild_routing.rst
rebuild_delayed_core_reset,detailed route,34.2,0.0,16.9,0,1737,6936.4,45195,10_rebuild_routing.rst
rebuild_regfile_phase,detailed route,40.2,0.0,17.8,0,0,6748.0,42951,11_rebuild_signoff.rst
signoff_rebuild,sign-off,50.9,0.0,16.9,0,0,6748.0,42951,11_rebuild_signoff.rst
eco_rebuild,ECO route,16.5,0.0,17.7,,0,6753.1,42992,11_rebuild_signoff.rst
signoff_release_base,sign-off,44.0,0.0,17.5,0,0,6671.1,42584,12_release_signoff.rst
signoff_release_eco,sign-off,21.5,0.0,17.5,0,0,6676.2,42625,12_release_signoff.rst
clean_rebuild_release_base,sign-off (release bars),44.0,0.0,17.5,0,0,6671.1,42584,13_clean_rebuild.rst
clean_rebuild_release_eco,sign-off (release bars),21.5,0.0,17.5,0,0,6676.2,42625,13_clean_rebuild.rst
release_bars_base,sign-off (release bars),44.0,0.0,17.5,0,0,6671.1,42584,14_release_bars.rst
release_bars_eco,sign-off (release bars),21.5,0.0,17.5,0,0,6676.2,42625,14_release_bars.rst
release_rebuild_speed_grade,detailed route,40.9,0.0,15.7,0,0,6671.1,42584,15_grade_trial.rst
grade_trial_place,placement,5.3,0.0,4.6,,,6139.6,36221,15_grade_trial.rst
grade_trial_route,detailed route,35.2,0.0,16.2,0,0,7006.2,46256,15_grade_trial.rst
grade_slvt_place,placement,22.2,0.0,5.2,8,,6064.6,35386,16_grade_signoff.rst
grade_slvt_route,detailed route,32.8,0.0,16.8,0,0,7042.2,45919,16_grade_signoff.rst
signoff_grade,sign-off,42.8,0.0,16.1,0,0,7042.2,45919,16_grade_signoff.rst
signoff_grade_drifting_phase,sign-off,42.8,0.0,16.1,0,0,7042.2,45919,16_grade_signoff.rst
release_bars_three_levels_base,sign-off (release bars),44.0,0.0,17.5,0,0,6671.1,42584,18_release_bars.rst
release_bars_three_levels_eco,sign-off (release bars),21.5,0.0,17.5,0,0,6676.2,42625,18_release_bars.rst
release_bars_three_levels_grade,sign-off (release bars),42.8,0.0,16.1,0,0,7042.2,45919,18_release_bars.rst
view_corner_order_three_levels,timing views,,,,,,,,19_views_and_sb_limit.rst
sb_limit_reset_sideband_runs,testbench,,,,,,,,19_views_and_sb_limit.rst
drc_whole_die_interconnect_base,DRC (whole die M1 up),,,,,3960,,,20_drc_whole_die.rst
drc_whole_die_interconnect_eco,DRC (whole die M1 up),,,,,3960,,,20_drc_whole_die.rst
drc_whole_die_interconnect_grade,DRC (whole die M1 up),,,,,3936,,,20_drc_whole_die.rst
spares_first_plan_route_base,detailed route,34.6,0.0,17.9,0,0,6754.9,43033,21_spare_layouts.rst
spares_first_plan_route_grade,detailed route,24.8,0.0,14.5,0,0,7002.9,45237,21_spare_layouts.rst
spares_first_plan_eco_metal_only,ECO route (metal only),34.6,0.0,17.9,,0,6754.9,43033,21_spare_layouts.rst
spares_route_base,detailed route,39.7,0.0,17.6,0,0,6722.0,42715,21_spare_layouts.rst
spares_route_grade,detailed route,29.6,0.0,17.2,0,0,7138.8,47410,21_spare_layouts.rst
spares_eco_metal_only,ECO route (metal only),39.4,0.0,17.6,,0,6722.0,42715,21_spare_layouts.rst
spares_slew_repair_base,detailed route,39.7,0.0,17.6,0,0,6722.1,42716,22_spares_signoff.rst
signoff_spares_base,sign-off,47.6,0.0,14.2,0,0,6722.1,42716,22_spares_signoff.rst
signoff_spares_eco,sign-off,47.5,0.0,14.8,0,0,6722.1,42716,22_spares_signoff.rst
signoff_spares_grade,sign-off,34.8,0.0,16.2,0,0,7138.8,47410,22_spares_signoff.rst
release_bars_spares_base,sign-off (release bars),47.6,0.0,14.2,0,0,6722.1,42716,23_release_bars.rst
release_bars_spares_eco,sign-off (release bars),47.5,0.0,14.8,0,0,6722.1,42716,23_release_bars.rst
release_bars_spares_grade,sign-off (release bars),34.8,0.0,16.2,0,0,7138.8,47410,23_release_bars.rst
drc_whole_die_interconnect_eco_metal_only,DRC (whole die M1 up),,,,,3936,,,23_release_bars.rst
drc_whole_die_interconnect_base_spares,DRC (whole die M1 up),,,,,3936,,,24_checks_and_second_change.rst
drc_whole_die_interconnect_grade_spares,DRC (whole die M1 up),,,,,3960,,,24_checks_and_second_change.rst
second_change_trial_host_reserve,metal-only trial on the ECO (flow's timer),39.4,0.0,17.6,,0,6722.1,42716,24_checks_and_second_change.rst
release_1.2_rebuilt_base,detailed route,39.7,0.0,17.6,0,0,6722.1,42716,25_recovery_trials.rst
recovery_trial_a_scan_by_leaf,global route,19.9,0.0,20.0,0,,6389.2,38376,25_recovery_trials.rst
recovery_trial_b_delay_cells,global route,30.4,0.0,20.0,0,,6317.6,38150,25_recovery_trials.rst
recovery_trial_c_margins,global route,26.7,0.0,5.6,0,,6326.6,37823,25_recovery_trials.rst
recovery_trial_c_margins_route,detailed route,44.6,0.0,8.2,0,0,6336.7,37997,25_recovery_trials.rst
recovery_trial_d_macro_lead,global route,20.9,0.0,7.2,0,,6277.5,37567,25_recovery_trials.rst
recovery_trial_d_macro_lead_route,detailed route,34.4,0.0,9.2,0,0,6287.1,37731,25_recovery_trials.rst
recovery_trial_f_power_recovery,global route,26.8,0.0,7.2,0,,6281.7,37621,25_recovery_trials.rst
recovery_trial_f_power_recovery_route,detailed route,42.5,0.0,9.2,0,0,6291.1,37781,25_recovery_trials.rst
recovery_trial_g_grade,detailed route,21.8,0.0,8.7,0,0,6601.3,41553,25_recovery_trials.rst
recovery_route_base,detailed route,42.5,0.0,9.2,0,0,6291.1,37781,26_recovery_signoff.rst
recovery_eco_metal_only,ECO route (metal only),42.6,0.0,9.2,,0,6291.1,37781,26_recovery_signoff.rst
recovery_route_grade_first,detailed route,23.9,0.0,8.7,0,0,6603.8,41596,26_recovery_signoff.rst
recovery_route_grade,detailed route,32.3,0.0,8.8,0,0,6629.9,42043,26_recovery_signoff.rst
signoff_recovery_base,sign-off,54.6,0.0,8.8,0,0,6291.1,37781,26_recovery_signoff.rst
signoff_recovery_eco,sign-off,54.8,0.0,8.8,0,0,6291.1,37781,26_recovery_signoff.rst
signoff_recovery_grade_first,sign-off,15.2,0.0,8.2,0,0,6603.8,41596,26_recovery_signoff.rst
second_change_trial_host_reserve_1.3,metal-only trial on the ECO (flow's timer),42.6,0.0,9.2,,0,6291.1,37781,26_recovery_signoff.rst
signoff_recovery_grade,sign-off,42.9,0.0,8.2,0,0,6629.9,42043,26_recovery_signoff.rst
release_bars_recovery_base,sign-off (release bars),54.6,0.0,8.8,0,0,6291.1,37781,27_release_bars.rst
release_bars_recovery_eco,sign-off (release bars),54.8,0.0,8.8,0,0,6291.1,37781,27_release_bars.rst
release_bars_recovery_grade,sign-off (release bars),42.9,0.0,8.2,0,0,6629.9,42043,27_release_bars.rst
drc_whole_die_interconnect_eco_recovery,DRC (whole die M1 up),,,,,3936,,,27_release_bars.rst
rebuild_release_bars_base,sign-off (release bars),54.6,0.0,8.8,0,0,6291.1,37781,29_rebuild_and_grade_power.rst
rebuild_release_bars_eco,sign-off (release bars),54.8,0.0,8.8,0,0,6291.1,37781,29_rebuild_and_grade_power.rst
rebuild_release_bars_grade,sign-off (release bars),42.9,0.0,8.2,0,0,6629.9,42043,29_rebuild_and_grade_power.rst
grade_scan_trial_1_pass_blind_to_scan_ports,detailed route (flow's timer),-374.0,-1900210.1,8.1,,,6573.0,41825,29_rebuild_and_grade_power.rst
grade_scan_trial_2_flow_bound_scan_ports,detailed route (flow's timer),32.5,0.0,7.4,,0,6366.2,38423,29_rebuild_and_grade_power.rst
base_scan_trial_3_flow_bound_scan_ports,detailed route (flow's timer),40.2,0.0,8.6,,0,6198.3,37103,29_rebuild_and_grade_power.rst
grade_scan_trial_4_flow_bound_scan_en,placement (stopped on SLVT 30.6%),41.5,0.0,6.5,,,6207.2,35962,29_rebuild_and_grade_power.rst
drc_whole_die_interconnect_base_recovery,DRC (whole die M1 up),,,,,3936,,,29_rebuild_and_grade_power.rst
drc_whole_die_interconnect_eco_recovery_rebuilt,DRC (whole die M1 up),,,,,3936,,,29_rebuild_and_grade_power.rst
drc_whole_die_interconnect_grade_recovery,DRC (whole die M1 up),,,,,3960,,,29_rebuild_and_grade_power.rst
grade_scan_trial_5_scan_en_bound_repair_failing_paths,detailed route (flow's timer),32.3,0.0,8.8,,0,6341.4,38073,29_rebuild_and_grade_power.rst
base_scan_trial_6_scan_en_bound_repair_failing_paths,detailed route (flow's timer),40.3,0.0,9.3,,0,6195.3,36959,29_rebuild_and_grade_power.rst
four_state_one_cycle_reset_base,sign-off,54.6,0.0,8.8,0,0,6291.1,37781,30_four_state_minimum_reset.rst
four_state_one_cycle_reset_eco,sign-off,54.8,0.0,8.8,0,0,6291.1,37781,30_four_state_minimum_reset.rst
four_state_one_cycle_reset_grade,sign-off,42.9,0.0,8.2,0,0,6629.9,42043,30_four_state_minimum_reset.rst
clean_checkout_signoff_base,sign-off,54.6,0.0,8.8,0,0,6291.1,37781,31_clean_checkout_signoff.rst
clean_checkout_signoff_eco,sign-off,54.8,0.0,8.8,0,0,6291.1,37781,31_clean_checkout_signoff.rst
clean_checkout_signoff_grade,sign-off,42.9,0.0,8.2,0,0,6629.9,42043,31_clean_checkout_signoff.rst
