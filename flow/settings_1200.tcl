# ==============================================================================
# settings_1200.tcl : the 1.2 GHz grade's differences from release 1.0
# ==============================================================================

# Read at the end of settings.tcl when SPEED_GRADE is 1200. Everything not
# named here is as released.

# ==============================================================================
# Clock tree
# ==============================================================================

# Port registers within 5% of the 833.33 ps period of the mean arrival
set port_skew_limits  {clk_core 41 clk_cfg 83 clk_sb 250}
