# ==============================================================================
# 12_views_shift.tcl : scan shift constraints for hand-off
# ==============================================================================

source flow/corners.tcl

# The ECO revision names its own routed database and views folder.
set source_db $build_dir/11_finish.odb
set views_dir $build_dir/views
if {[info exists ::env(VIEW_DB)]} {
  set source_db $::env(VIEW_DB)
  set views_dir $::env(VIEW_DIR)
}

read_kit_corners
read_db $source_db
read_spef $views_dir/$design.spef

# ==============================================================================
# Shift constraints
# ==============================================================================

# The timer keeps every constraint once read, so the shift constraints are
# written by a run of their own, apart from the functional ones. shift.sdc
# picks its reference registers behind the tree as func.sdc does, and the
# written file names them.
with_output_to_variable notes { report_worst_slack -max }
set ::clock_tree_built 1
with_output_to_variable messages { read_sdc constraints/shift.sdc }
puts -nonewline $messages
if {[regexp {WARNING|ERROR} $messages]} {
  error "constraints/shift.sdc does not read cleanly"
}
write_sdc -digits 3 $views_dir/${design}_shift.sdc
