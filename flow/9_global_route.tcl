# ==============================================================================
# 9_global_route.tcl : global route, repair on its wires
# ==============================================================================

source flow/corners.tcl

open_corner_stage $build_dir/8_cts.odb 1

# ==============================================================================
# Global route
# ==============================================================================

dict for {layers share} $route_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
global_route -verbose -congestion_report_file $build_dir/9_global_route.congestion.rpt

estimate_parasitics -global_routing
report_port_register_skew $build_dir/9_global_route.ports_before_repair.rpt $port_skew_limits

# ==============================================================================
# Repair at both corners on the routes
# ==============================================================================

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -recover_power 100 -setup_margin $grt_power_margin
repair_hold $grt_hold_margin
detailed_placement
global_route -end_incremental

check_placement -verbose
global_connect

# The kit's technology LEF has no antenna rules, so this finds nothing on
# ASAP7; it stays as the check that another kit needs.
set antenna_count [check_antennas -report_file $build_dir/9_global_route.antenna.rpt]
puts "antenna violations: $antenna_count"

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -global_routing
report_port_register_skew $build_dir/9_global_route.ports.rpt $port_skew_limits
report_corner_stage 9_global_route
report_macro_column_routes $build_dir/9_global_route.columns.rpt

write_db $build_dir/9_global_route.odb
