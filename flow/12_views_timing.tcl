# ==============================================================================
# 12_views_timing.tcl : Liberty view of the block at one corner
# ==============================================================================

source flow/corners.tcl

# The ECO revision names its own routed database and views folder.
set source_db $build_dir/11_finish.odb
set views_dir $build_dir/views
if {[info exists ::env(VIEW_DB)]} {
  set source_db $::env(VIEW_DB)
  set views_dir $::env(VIEW_DIR)
}

# One corner a session: with several loaded, the model takes the slow
# corner's clock-to-output at every corner and hides hold misses above.
set corner  $::env(VIEW_CORNER)
set corners [list $corner]

read_kit_corners
read_db $source_db
read_spef $views_dir/$design.spef

# ==============================================================================
# Constraints without driving cells
# ==============================================================================

# write_timing_model adds the clock port's driving cell to every arc, so the
# model is made from a copy of func.sdc without the set_driving_cell lines.
set in [open constraints/func.sdc]
set kept {}
foreach line [split [read $in] \n] {
  if {![string match "set_driving_cell *" $line]} {
    lappend kept $line
  }
}
close $in

set model_sdc $views_dir/func_model_$corner.sdc
set out [open $model_sdc w]
puts $out [join $kept \n]
close $out

with_output_to_variable notes { report_worst_slack -max }
set ::clock_tree_built 1
with_output_to_variable messages {
  read_sdc $model_sdc
  read_sdc constraints/func_case.sdc
}
puts -nonewline $messages
if {[regexp {WARNING|ERROR} $messages]} {
  error "the model constraints do not read cleanly"
}

# ==============================================================================
# Liberty
# ==============================================================================

write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
  $views_dir/${design}_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
