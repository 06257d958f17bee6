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
