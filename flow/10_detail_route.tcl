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
repair_hold $drt_hold_margin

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

# ==============================================================================
# Electrical repair on the routed wires
# ==============================================================================

# A hold buffer stands beside the pin whose path it delays, and one that
# feeds a macro pin 136 um away broke the slew limit once its wire was routed.
# Sign-off's shift mode also loads every output port with 10 fF, against the
# 4 fF of the link ports in the functional constraints, so the repair sees
# that load too. Sign-off read one such port driver at 322 ps where this
# timer reads 313 ps, so the repair works to 300 ps, 20 ps inside the
# library's limit. Only violators are repaired, only cells that the repair
# adds or resizes may move, and the round runs only when there is one.
set repair_slew_limit 300.0
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set_load 10.0 [all_outputs]
set_max_transition $repair_slew_limit [current_design]
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "electrical violations after routing: $violations"
if {$violations} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_design
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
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
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  set_load 10.0 [all_outputs]
  set_max_transition $repair_slew_limit [current_design]
  puts "electrical violations after the repair: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]"
}

# the functional constraints' link port load and the library's slew limit
# again, for the reports
set_load 4.0 [get_ports {host_tx_* opt_tx_*}]
set_max_transition 320.0 [current_design]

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
