# ==============================================================================
# 10_detail_route.tcl : detailed route on M2 to M7
# ==============================================================================

source flow/corners.tcl

open_corner_stage $build_dir/9_global_route.odb 1

# ==============================================================================
# Route
# ==============================================================================

detailed_route -output_drc $build_dir/10_detail_route.drc.rpt -verbose 1

# ==============================================================================
# Hold repair on extracted wires
# ==============================================================================

# Only the new delay cells move in legalisation, and only the nets that they
# split are routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

global_route -start_incremental
repair_timing -hold -hold_margin $drt_hold_margin

set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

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
