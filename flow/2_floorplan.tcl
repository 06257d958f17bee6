# ==============================================================================
# 2_floorplan.tcl : outline, macros, pins and taps
# ==============================================================================

source flow/common.tcl

read_kit
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

set block [ord::get_db_block]

# ==============================================================================
# Outline
# ==============================================================================

# The outline is fixed in the settings. The utilization over the core is
# printed against the 47% that sized it.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [master_area $inst]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $inst]}]
  }
}

set m           $core_margin
set rows        [expr {int(round($core_height / $row_height))}]
set side_margin [expr {($die_width - $core_width) / 2}]

set core_lx $side_margin
set core_ly $m
set core_ux [expr {$side_margin + $core_width}]
set core_uy [expr {$m + $core_height}]

puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um (%d rows), margins %.3f west and east, %.3f north and south" \
  $die_width $die_height $core_width $core_height $rows $side_margin $m]
puts [format "  cells %.1f um2, macros %.1f um2, utilization over the core %.2f%% (sized at %.0f%%)" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100 * $target_util}]]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# ==============================================================================
# Macros
# ==============================================================================

set replay_lo(host) [insts_matching "u_tx_host?u_replay_lo?u_macro"]
set replay_hi(host) [insts_matching "u_tx_host?u_replay_hi?u_macro"]
set replay_lo(opt)  [insts_matching "u_tx_opt?u_replay_lo?u_macro"]
set replay_hi(opt)  [insts_matching "u_tx_opt?u_replay_hi?u_macro"]
set regfiles(host)  [insts_matching "u_rxbuf_o2h?*u_macro"]
set regfiles(opt)   [insts_matching "u_rxbuf_h2o?*u_macro"]

set replay_width  [microns [[$replay_lo(host) getMaster] getWidth]]
set regfile_master_cell [[lindex $regfiles(host) 0] getMaster]
set regfile_width  [microns [$regfile_master_cell getWidth]]
set regfile_height [microns [$regfile_master_cell getHeight]]

# Band widths follow the cell area of each band's units, so that the bands
# and the middle fill to the same density. Synthesis names only registers by
# their unit, so each gate counts for the unit of a register it feeds.
set unit [dict create]
set pending {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> name]} {
    dict set unit $inst $name
    lappend pending $inst
  }
}
while {[llength $pending]} {
  set next {}
  foreach inst $pending {
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal]} continue
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} continue
        set driver [$source getInst]
        if {[dict exists $unit $driver]} continue
        dict set unit $driver [dict get $unit $inst]
        lappend next $driver
      }
    }
  }
  set pending $next
}

set band_area(host) 0.0
set band_area(opt)  0.0
set middle_area     0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : ""}]
  if {$name in {u_rx_host u_tx_host u_rxbuf_o2h}} {
    set band_area(host) [expr {$band_area(host) + [master_area $inst]}]
  } elseif {$name in {u_rx_opt u_tx_opt u_rxbuf_h2o}} {
    set band_area(opt) [expr {$band_area(opt) + [master_area $inst]}]
  } else {
    set middle_area [expr {$middle_area + [master_area $inst]}]
  }
}
set regfile_area [expr {4 * $regfile_width * $regfile_height}]
set free_width [expr {$core_width - 4 * $replay_width}]
set free_area  [expr {$band_area(host) + $band_area(opt) + $middle_area + 2 * $regfile_area}]
foreach side {host opt} {
  set band_width($side) [expr {$free_width * ($band_area($side) + $regfile_area) / $free_area}]
  puts [format "band %-4s: cells %.1f um2 with regfiles %.1f um2, width %.1f um" \
    $side $band_area($side) $regfile_area $band_width($side)]
}
puts [format "middle   : cells %.1f um2, width %.1f um" $middle_area \
  [expr {$free_width - $band_width(host) - $band_width(opt)}]]

# Macro origins snap to two sites in x and to the M4 pitch in y, so that their
# M4 pins sit on tracks.
proc snap_x {x} {
  global site_width
  expr {round($x / (2 * $site_width)) * 2 * $site_width}
}
proc snap_y {y} {
  expr {ceil($y / 0.048 - 1e-6) * 0.048}
}

# A regfile block's middle also keeps one phase to the 0.048 um M5 tracks:
# 0.036 um past a track, which is two sites times 4k + 3. Half a track off
# that phase, the pins of run 10's east block left 1,737 violations.
proc snap_regfile_x {x} {
  global site_width
  set pair [expr {2 * $site_width}]
  expr {(round(($x / $pair - 3) / 4.0) * 4 + 3) * $pair}
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set south [snap_y $core_ly]

# ------------------------------------------------------------------------------
# Replay macros, pins always toward their band
# ------------------------------------------------------------------------------

set west_inner_x [snap_x [expr {$core_lx + $replay_width + $band_width(host)}]]
set east_inner_x [snap_x [expr {$core_ux - 2 * $replay_width - $band_width(opt)}]]

place_fixed $replay_lo(host) $core_lx                             $south MY
place_fixed $replay_hi(host) $west_inner_x                        $south R0
place_fixed $replay_hi(opt)  $east_inner_x                        $south MY
place_fixed $replay_lo(opt)  [expr {$core_ux - $replay_width}]    $south R0

# ------------------------------------------------------------------------------
# Receive-buffer regfiles, in the band of the transmitter that reads them
# ------------------------------------------------------------------------------

set band_middle(host) [expr {($core_lx + $replay_width + $west_inner_x) / 2}]
set band_middle(opt)  [expr {($east_inner_x + $replay_width + $core_ux - $replay_width) / 2}]

foreach side {host opt} {
  lassign $regfiles($side) bank0 bank1 bank2 bank3
  if {$regfile_arrangement eq "block"} {
    # Two columns back to back, west pins facing west and east pins east,
    # centred in the band's height, so that the buses to and from them spread
    # over the whole M6 span of the inner replay macro.
    set x [snap_regfile_x $band_middle($side)]
    set lower [snap_y [expr {$core_ly + ($core_height - 2 * $regfile_height) / 2}]]
    set upper [snap_y [expr {$lower + $regfile_height}]]
    place_fixed $bank0 [expr {$x - $regfile_width}] $lower R0
    place_fixed $bank1 [expr {$x - $regfile_width}] $upper R0
    place_fixed $bank2 $x                           $lower MY
    place_fixed $bank3 $x                           $upper MY
  } else {
    # a row on the south edge: two back-to-back pairs with a channel of logic between
    set pair_x(0) [snap_x [expr {$band_middle($side) - $regfile_channel / 2 - 2 * $regfile_width}]]
    set pair_x(1) [snap_x [expr {$band_middle($side) + $regfile_channel / 2}]]
    place_fixed $bank0 $pair_x(0)                                 $south R0
    place_fixed $bank1 [expr {$pair_x(0) + $regfile_width}]       $south MY
    place_fixed $bank2 $pair_x(1)                                 $south R0
    place_fixed $bank3 [expr {$pair_x(1) + $regfile_width}]       $south MY
  }
}

# Every macro stands upright inside the core, on the M4 grid, apart from the others.
set macros [concat $replay_lo(host) $replay_hi(host) $replay_lo(opt) $replay_hi(opt) \
                   $regfiles(host) $regfiles(opt)]
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "macro %-40s %-4s at %8.3f %7.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
  if {[$inst getOrient] ni {R0 MY} || [$box yMin] % [dbu 0.048] ||
      [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] is turned, off the M4 grid or outside the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# ==============================================================================
# Pins
# ==============================================================================

# Link pins on M6, which crosses the outer replay macro, in one fixed order:
# valid and start, then receive and transmit bits interleaved from south to north.
proc place_link_edge {side x} {
  global core_ly core_uy link_pin_layer
  set names [list ${side}_rx_valid ${side}_rx_start ${side}_tx_valid ${side}_tx_start]
  for {set bit 0} {$bit < 256} {incr bit} {
    lappend names "${side}_rx_data\[$bit\]" "${side}_tx_data\[$bit\]"
  }
  set pitch [expr {($core_uy - $core_ly - 2.0) / ([llength $names] - 1)}]
  set y [expr {$core_ly + 1.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $link_pin_layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

place_link_edge host 0
place_link_edge opt  $die_width

# Clock pins at the middle of the north edge
set middle_x [expr {$die_width / 2}]
place_pin -pin_name clk_core -layer M7 -location [list $middle_x $die_height] -force_to_die_boundary
place_pin -pin_name clk_cfg  -layer M7 -location [list [expr {$middle_x - 2.0}] $die_height] -force_to_die_boundary
place_pin -pin_name clk_sb   -layer M7 -location [list [expr {$middle_x + 2.0}] $die_height] -force_to_die_boundary

# The remaining pins go on the north edge above the middle, where the
# registers, sideband and coordinator sit.
set north_lx [expr {$west_inner_x}]
set north_ux [expr {$east_inner_x + $replay_width}]
set north_pins {}
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    lappend north_pins [$port getName]
  }
}
# North pins keep four tracks apart. At the default two, two M7 pins 128 nm
# apart left their M6 landings in each other's end-of-line keep-out, which
# the router could not clear.
set_io_pin_constraint -pin_names $north_pins -region top:$north_lx-$north_ux
place_pins -hor_layers $link_pin_layer -ver_layers $north_pin_layers \
  -min_distance 4 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude bottom:*

# ==============================================================================
# Taps and keep-outs
# ==============================================================================

# Rows are cut a halo away from every macro, which keeps cells off their edges.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo


report_design_area

write_db $build_dir/2_floorplan.odb
