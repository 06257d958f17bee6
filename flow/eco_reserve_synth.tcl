# ==============================================================================
# eco_reserve_synth.tcl : replay credit reserve on the synthesized netlist
# ==============================================================================

source flow/common.tcl

read_kit
read_verilog $build_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set db    [ord::get_db]

set eco_layout 0
source flow/eco_reserve_patch.tcl

file mkdir build/eco
write_verilog build/eco/1_synth.v
