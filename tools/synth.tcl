# ==============================================================================
# synth.tcl : gatesyn synthesis of rta at the slow corner
# ==============================================================================

# gatesyn tools/synth.tcl NETLIST REPORT_DIR THREADS RTL_DIR [STAGING_ENTRIES]
lassign $argv netlist report_dir threads rtl_dir staging
source flow/settings.tcl

# ==============================================================================
# Libraries
# ==============================================================================

# LVT comes first, so it gives flops, ties and buffers and sets the units (ps).
# The macros' views are in ns and come last.
read_liberty [cell_libs $synth_corner $synth_flavours]
read_liberty $macro_libs
set_dont_use $synth_dont_use

read_lef $tech_lef
read_lef $cell_lefs
read_lef $macro_lefs

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $threads

# ==============================================================================
# Sources
# ==============================================================================

# The package first; the macros' behavioural models stay out, so the
# macros remain instances of their Liberty cells.
set package $rtl_dir/rta_pkg.sv
set sources [concat $package [lsort [lsearch -all -inline -not [glob $rtl_dir/*.sv] $package]]]
if {$staging ne ""} {
  read_rtl -top $design -parameter STAGING_ENTRIES=$staging {*}$sources
} else {
  read_rtl -top $design {*}$sources
}

# ==============================================================================
# Registers as written
# ==============================================================================

# Registers keep their names and stored polarity, and equal or constant ones
# stay, so that the equivalence checks can pair every register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ==============================================================================
# Constraints and build
# ==============================================================================

read_sdc -read_dir /opt/signoff constraints/func.sdc

file mkdir $report_dir
synthesize -effort $synth_effort -stages $report_dir/stages

# ==============================================================================
# Results
# ==============================================================================

report_results                        > $report_dir/results.txt
report_cell_usage                     > $report_dir/cells.txt
report_design_area                    > $report_dir/area.txt
report_estimate -path_count 4         > $report_dir/estimate.txt
report_checks -path_count 20          > $report_dir/paths.txt
report_memories                       > $report_dir/memories.txt
write_register_record $report_dir/registers.tsv

write_netlist $netlist
