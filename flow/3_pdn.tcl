# ==============================================================================
# 3_pdn.tcl : power grid from the rails to the M9 mesh
# ==============================================================================

source flow/common.tcl

read_kit
read_db $build_dir/2_floorplan.odb

# ==============================================================================
# Supply nets
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 1.000
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset 2.000
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ==============================================================================
# Replay macro columns
# ==============================================================================

# M6 over the replay macros carries the nets that cross them, so the core's M6
# straps stop at the column. Sparse M6 straps of the column's own grid still
# join the M7 straps to the M5 straps over the macro, because M5 alone would
# feed the macro over its full 84 um height.
set replay_halo [list $macro_halo 0 $macro_halo $macro_halo]
define_pdn_grid -name replay_column -macro -cells $replay_master -voltage_domains CORE \
  -halo $replay_halo

add_pdn_stripe -grid replay_column -layer M6 -width $m6_width -pitch $column_m6_pitch -offset 2.000
add_pdn_connect -grid replay_column -layers {M4 M5}
add_pdn_connect -grid replay_column -layers {M5 M6}
add_pdn_connect -grid replay_column -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ==============================================================================
# Regfiles
# ==============================================================================

# A 2 x 2 regfile block draws about 45 mA, so each regfile gets its own M5, M6
# and M7 straps at twice the core's density or more. The core's straps on
# these layers stop at the halo, and the block reaches the mesh through its
# own M7 straps and the core's M8.
define_pdn_grid -name regfile -macro -cells $regfile_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

add_pdn_stripe -grid regfile -layer M5 -width $regfile_m5_width -pitch $regfile_m5_pitch -offset 0.600
add_pdn_stripe -grid regfile -layer M6 -width $m6_width -pitch $regfile_m6_pitch -offset 0.513
add_pdn_stripe -grid regfile -layer M7 -width $m7_width -pitch $regfile_m7_pitch -offset 1.000
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid regfile -layers {M7 M8}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
