# ==============================================================================
# ir_estimate.tcl : static drop of the placed grid from estimated power
# ==============================================================================

source flow/common.tcl

open_stage $build_dir/7_place.odb

set block [ord::get_db_block]

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ==============================================================================
# Power by instance
# ==============================================================================

set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [master_area $inst]}]
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master]} {
    set power [expr {[dict get $macro_power_mw $master] * 1e-3}]
  } else {
    set power [expr {$cell_power_mw * 1e-3 * [master_area $inst] / $cell_area}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}

# ==============================================================================
# Bumps and drop
# ==============================================================================

set die [$block getDieArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]

foreach {net origin volts} [list VDD $vdd_bump_origin $supply_voltage VSS $vss_bump_origin 0.0] {
  set file [open $build_dir/ir_$net.vsrc w]
  lassign $origin x0 y0
  for {set x $x0} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      puts $file "$x,$y,$bump_pad,$volts"
    }
  }
  close $file

  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $build_dir/ir_$net.vsrc \
    -voltage_file $build_dir/ir_$net.voltage.csv
}

# ==============================================================================
# Worst drop by net
# ==============================================================================

set report [open $build_dir/ir_estimate.rpt w]
foreach net {VDD VSS} {
  set file [open $build_dir/ir_$net.voltage.csv]
  gets $file
  set worst 0.0
  set place ""
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    set drop [expr {$net eq "VDD" ? $supply_voltage - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set place "$inst at $x $y"
    }
  }
  close $file
  puts $report [format "%-4s worst drop %5.1f mV (%4.2f%%) at %s" $net [expr {1000 * $worst}] \
    [expr {100 * $worst / $supply_voltage}] $place]
}
close $report
