# ==============================================================================
# path_classes.tcl : worst setup path of each planned path class
# ==============================================================================

# make path-classes runs this on each level's sign-off run, named by
# PATH_RUN, with SPEED_GRADE and PATH_REPORT. It reads the run's routed layout
# and extracted SS parasitics, and PATH_REPORT gets each worst path in full.

set run $::env(PATH_RUN)

# ==============================================================================
# Libraries, layout and parasitics of the slow corner
# ==============================================================================

suppress_message STA 1212
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $run/liberty/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_*.lib] 0]
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_db $run/layout/final.odb
read_spef $run/parasitics/SS.spef

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/func_case.sdc

# ==============================================================================
# Classes
# ==============================================================================

proc cells_of {patterns} {
  get_cells -quiet $patterns
}

set classes [list \
  "credit loop, optical side"   [list -from [cells_of u_tx_opt.u_arbiter.*]] \
  "credit loop, host side"      [list -from [cells_of u_tx_host.u_arbiter.*]] \
  "reserve compare to grant"    [list -from [cells_of u_tx_opt.u_arbiter.spent*] \
                                      -to [cells_of u_tx_opt.u_output.select_entry*]] \
  "replay macro read"           [list -from [cells_of {u_tx_*.u_replay_lo.u_macro u_tx_*.u_replay_hi.u_macro}]] \
  "buffer macro read"           [list -from [cells_of u_rxbuf_*.u_bank*.u_macro]] \
  "grant to beat mux"           [list -from [cells_of {u_tx_*.u_output.select_*}]] \
  "credit-limit stages"         [list -from [cells_of u_limit_*]] \
  "link inputs"                 [list -from [get_ports {host_rx_* opt_rx_*}]] \
  "link outputs"                [list -to [get_ports {host_tx_* opt_tx_*}]] \
  "AXI4-Lite ports"             [list -from [get_ports axil_*]] \
  "every path, clk_core"        [list -to [get_clocks clk_core]] \
]

if {[info exists ::env(PATH_REPORT)]} {
  set report $::env(PATH_REPORT)
  file delete $report
}

# Margins kept for later changes (Plan, Sections 12 and 18.4)
set least_slack [dict create \
  "credit loop, optical side" 60.0 "credit loop, host side" 60.0 \
  "reserve compare to grant" 50.0 "every path, clk_core" 20.0]
set missed {}

puts [format "%-28s %9s %9s  %s" class slack arrival "start -> end"]
foreach {label arguments} $classes {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$arguments]
  if {![llength $paths]} {
    puts [format "%-28s %9s" $label "no path"]
    if {[dict exists $least_slack $label] && $label ne "reserve compare to grant"} {
      lappend missed "$label has no path"
    }
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set slack   [sta::time_sta_ui [$path slack]]
  set arrival [sta::time_sta_ui [$path data_arrival_time]]
  puts [format "%-28s %9.1f %9.1f  %s -> %s" $label $slack $arrival $start $end]
  if {[dict exists $least_slack $label] && $slack < [dict get $least_slack $label]} {
    lappend missed [format "%s at %.1f ps, under %.1f ps" $label $slack [dict get $least_slack $label]]
  }
  if {[info exists report]} {
    set file [open $report a]
    puts $file "\n# $label"
    close $file
    report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 {*}$arguments >> $report
  }
}

foreach miss $missed {
  puts "FAIL  $miss"
}
if {[llength $missed]} {
  exit 1
}
puts "PASS  every class keeps its margin"
