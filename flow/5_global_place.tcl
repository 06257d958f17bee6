# ==============================================================================
# 5_global_place.tcl : first global placement, for the scan stitch
# ==============================================================================

source flow/common.tcl

open_stage $build_dir/4_scan_swap.odb

# scan_en gets its tree by location once the flops are placed, so placement's
# own repair leaves it alone.
set_dont_touch [get_nets scan_en]

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_stage 5_global_place

write_db $build_dir/5_global_place.odb
