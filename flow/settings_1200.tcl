# ==============================================================================
# settings_1200.tcl : the 1.2 GHz grade's differences from release 1.0
# ==============================================================================

# Read at the end of settings.tcl when SPEED_GRADE is 1200. Everything not
# named here is as released.

# ==============================================================================
# Synthesis
# ==============================================================================

# SLVT lets synthesis meet 833 ps on the CRC and grant paths without the larger
# logic it builds from LVT and RVT alone, which took the netlist to 47.7% of
# the release core. The longer search of the higher effort saves a little more.
set synth_flavours {LVT RVT SLVT}
set synth_effort   high

# ==============================================================================
# Clock tree
# ==============================================================================

# Port registers within 5% of the 833.33 ps period of the mean arrival
set port_skew_limits  {clk_core 41 clk_cfg 83 clk_sb 250}
