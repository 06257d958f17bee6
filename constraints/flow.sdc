# ==============================================================================
# flow.sdc : layout-only additions to the functional constraints
# ==============================================================================

# Read by the layout flow after func.sdc, and by no sign-off mode.

# scan_en is left free in the flow so that shift paths get hold repair, but
# it changes only between modes and both sign-off modes hold it constant. Its
# fanout to the clk_sb registers is kept out of the one-period bound from
# clk_core, which it would otherwise fill with SLVT buffers.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks clk_sb]
