# ==============================================================================
# 7_place.tcl : placement with scan, electrical and setup repair
# ==============================================================================

source flow/common.tcl

open_stage $build_dir/6_scan_stitch.odb

# ==============================================================================
# Placement
# ==============================================================================

global_placement -incremental -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
repair_design
detailed_placement

# ==============================================================================
# Setup repair at the slow corner, with the SDC's derates and uncertainty
# ==============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# every cell added since the grid, repair buffers and scan cells too, is on it
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement
report_stage 7_place

global_route -verbose -allow_congestion -congestion_report_file $build_dir/7_place.congestion.rpt
report_macro_column_routes $build_dir/7_place.columns.rpt

write_db      $build_dir/7_place.odb
write_def     $build_dir/7_place.def
write_verilog $build_dir/7_place.v
