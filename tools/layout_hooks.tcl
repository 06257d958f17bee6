# ==============================================================================
# layout_hooks.tcl : laypnr settings for the layout stages from the tree on
# ==============================================================================

# flow/corners.tcl calls layout_hook at fixed points of each stage.
proc layout_hook {step} {
  switch $step {
    open {
      # Crosstalk cures buffer nets that no limit of the kit or the
      # constraints asks for, so they stay off.
      set_signoff_parts -noise_cures 0
    }
  }
}
