# ==============================================================================
# 11_finish.tcl : fillers, final views and checks
# ==============================================================================

source flow/corners.tcl

open_corner_stage $build_dir/10_detail_route.odb 1

set block [ord::get_db_block]

# ==============================================================================
# Fillers
# ==============================================================================

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires around them.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# ==============================================================================
# Checks of the routed layout
# ==============================================================================

drt::check_drc -output_file $build_dir/11_finish.drc.rpt
set opens [check_wiring]
set antennas [check_antennas -report_file $build_dir/11_finish.antenna.rpt]
puts "wiring faults: $opens, antenna violations: $antennas"

# ==============================================================================
# Final views
# ==============================================================================

write_db      $build_dir/11_finish.odb
write_def     $build_dir/11_finish.def
write_verilog -remove_cells $fill_cells $build_dir/11_finish.v

# ==============================================================================
# Supply feed points under the bump pads
# ==============================================================================

# Each bump feeds the M9 straps of its net under its pad. Feed points stand
# on each such strap, at the pad's centre row and 6 um above and below it,
# inside the die, for the sign-off drop analysis.
proc pad_feed_points {net origin} {
  global bump_pitch bump_pad
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width  [microns [$die xMax]]
  set die_height [microns [$die yMax]]

  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [microns [$box xMin]] [microns [$box yMin]] \
                           [microns [$box xMax]] [microns [$box yMax]]]
    }
  }

  set points {}
  lassign $origin x0 y0
  set half [expr {$bump_pad / 2}]
  for {set x $x0} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      foreach strap $straps {
        lassign $strap left bottom right top
        if {$right < $x - $half || $left > $x + $half} continue
        set centre [expr {($left + $right) / 2}]
        if {$centre < $x - $half || $centre > $x + $half} continue
        foreach offset {-6.0 0.0 6.0} {
          set point_y [expr {$y + $offset}]
          if {$point_y < max($bottom, 0.5) || $point_y > min($top, $die_height - 0.5)} continue
          lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
        }
      }
    }
  }
  return $points
}

set file [open $build_dir/11_finish.power_sources.toml w]
foreach {net origin} [list VDD $vdd_bump_origin VSS $vss_bump_origin] {
  set points [pad_feed_points $net $origin]
  puts "$net: [llength $points] feed points"
  puts $file "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $file

# ==============================================================================
# Reports on extracted wires
# ==============================================================================

# The fillers leave this session only, so that the cell counts match the
# earlier stages'.
remove_fillers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_port_register_skew $build_dir/11_finish.ports.rpt $port_skew_limits
report_corner_stage 11_finish
