# ==============================================================================
# plant_view_fault.tcl : a fast-corner timing view written with both corners
# loaded, which the view corner check must reject
# ==============================================================================

# Reads the level's routed database and its one extraction with the slow and
# the fast corner loaded together, and writes the fast corner's timing model
# into FAULT_DIR from the model constraints that the level's own fast view
# was made from. The level's views are not touched.

source flow/corners.tcl

set source_db $::env(VIEW_DB)
set views_dir $::env(VIEW_DIR)
set fault_dir $::env(FAULT_DIR)

set corners {SS FF}
read_kit_corners
read_db $source_db
read_spef $views_dir/$design.spef

with_output_to_variable notes { report_worst_slack -max }
set ::clock_tree_built 1
read_sdc $views_dir/func_model_FF.sdc
read_sdc constraints/func_case.sdc

write_timing_model -corner FF -library_name ${design}_FF -cell_name $design $fault_dir/${design}_FF.lib
puts "planted: $fault_dir/${design}_FF.lib written with the corners $corners loaded"
