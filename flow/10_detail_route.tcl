# ==============================================================================
# 10_detail_route.tcl : detailed route on M2 to M7
# ==============================================================================

source flow/corners.tcl

open_corner_stage $build_dir/9_global_route.odb 1

# ==============================================================================
# Route
# ==============================================================================

detailed_route -output_drc $build_dir/10_detail_route.drc.rpt -verbose 1

check_antennas -report_file $build_dir/10_detail_route.antenna.rpt
layout_hook routed

# The router's patches go with extraction, so the database is written first.
write_db  $build_dir/10_detail_route.odb
write_def $build_dir/10_detail_route.def

# ==============================================================================
# Reports on extracted wires
# ==============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_port_register_skew $build_dir/10_detail_route.ports.rpt $port_skew_limits
report_corner_stage 10_detail_route
