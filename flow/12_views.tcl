# ==============================================================================
# 12_views.tcl : abstract, parasitics, constraints and netlist for hand-off
# ==============================================================================

source flow/corners.tcl

# The ECO revision names its own routed database and views folder.
set source_db $build_dir/11_finish.odb
set views_dir $build_dir/views
if {[info exists ::env(VIEW_DB)]} {
  set source_db $::env(VIEW_DB)
  set views_dir $::env(VIEW_DIR)
}
file mkdir $views_dir

read_kit_corners
read_db $source_db

# ==============================================================================
# Abstract
# ==============================================================================

# Every layer that the block uses is blocked over the whole die, because the
# chiplet routes nothing over it (M8 and M9 carry the block's own mesh).
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

# ==============================================================================
# Parasitics
# ==============================================================================

# The kit's extraction rules hold one process model, so one SPEF serves the
# slow, typical and fast timing views alike.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/$design.spef

# ==============================================================================
# Functional constraints
# ==============================================================================

# func.sdc picks each clock's reference register for the port budgets when
# it is read behind the tree. The written file names those registers, so it
# reads in any timer without the sign-off helper that func.sdc sources.
with_output_to_variable notes { report_worst_slack -max }
set ::clock_tree_built 1
read_constraints 0
read_sdc constraints/func_case.sdc
write_sdc -digits 3 $views_dir/$design.sdc

# ==============================================================================
# Netlist
# ==============================================================================

file copy -force [file rootname $source_db].v $views_dir/$design.v
file mtime $views_dir/$design.v [clock seconds]
