# ==============================================================================
# loop_paths.tcl : the credit loops and a change's nets in a routed layout
# ==============================================================================

# tests/second_change.mk runs this in the layout tool with LOOP_DB, LOOP_REPORT
# and an optional LOOP_NETS pattern set. The paths are the flow timer's, not
# the sign-off command's, and a class without a path is an error.

source flow/corners.tcl

open_corner_stage $::env(LOOP_DB) 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set classes [list \
  "credit loop, optical side"          max SS [list -from [get_cells u_tx_opt.u_arbiter.*]] \
  "credit loop, host side"             max SS [list -from [get_cells u_tx_host.u_arbiter.*]] \
  "reserve compare to grant, optical"  max SS [list -from [get_cells u_tx_opt.u_arbiter.spent*] \
                                                    -to [get_cells u_tx_opt.u_output.select_entry*]] \
  "reserve compare to grant, host"     max SS [list -from [get_cells u_tx_host.u_arbiter.spent*] \
                                                    -to [get_cells u_tx_host.u_output.select_entry*]] \
  "every path, setup"                  max SS {} \
  "every path, hold"                   min FF {} \
]
if {[info exists ::env(LOOP_NETS)]} {
  set nets [get_nets $::env(LOOP_NETS)]
  lappend classes "through the change, setup" max SS [list -through $nets] \
                  "through the change, hold"  min FF [list -through $nets]
}

set report $::env(LOOP_REPORT)
file delete $report
puts [format "%-36s %6s %9s  %s" class corner slack "start -> end"]
foreach {label side corner arguments} $classes {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack {*}$arguments]
  if {![llength $paths]} {
    error "no path for $label"
  }
  set path  [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set slack [sta::time_sta_ui [$path slack]]
  puts [format "%-36s %6s %9.1f  %s -> %s" $label $corner $slack $start $end]
  set file [open $report a]
  puts $file "\n# $label"
  close $file
  report_checks -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack \
    -format full_clock_expanded -digits 1 {*}$arguments >> $report
}
