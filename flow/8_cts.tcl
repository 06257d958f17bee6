# ==============================================================================
# 8_cts.tcl : clock trunk and trees, repair at both corners
# ==============================================================================

source flow/corners.tcl

open_corner_stage $build_dir/7_place.odb

set block [ord::get_db_block]

proc centre_of {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net  [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  [$inst findITerm Y] getNet
}

# ==============================================================================
# Scan outputs in functional operation
# ==============================================================================

# The RTL ties scan_out low and the chains reach it only in the layout, so an
# AND with scan_en ahead of each scan_out buffer holds the port low while
# scan_en is low, as the RTL and the testbench's model have it. The scan_en
# tree holds inverter pairs from repair, so the AND takes the net on the SE
# pin of the chain's last flop, which has scan_en's own polarity. The buffer
# at the port is the stitch's own, or one that placement's repair put in its
# place.
for {set index 0} {$index < 12} {incr index} {
  set buffer "NULL"
  foreach pin [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
    if {[$pin isOutputSignal]} { set buffer [$pin getInst] }
  }
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by a buffer"
  }
  set tail [[$buffer findITerm A] getNet]
  set net $tail
  set last "NULL"
  while {$net ne "NULL"} {
    set last "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set last [$pin getInst] }
    }
    if {$last eq "NULL" || ![regexp {^(BUF|INV)} [[$last getMaster] getName]]} break
    set net [[$last findITerm A] getNet]
  }
  if {$last eq "NULL" || ![string match SDFH* [[$last getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by a scan flop"
  }
  set scan_enable [[$last findITerm SE] getNet]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_gate_cell] scan_out_gate_$index]
  set gated [odb::dbNet_create $block scan_out_gated_$index]
  [$gate findITerm A] connect $tail
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $gated
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
}
quiet_scan_enable_arcs

# ==============================================================================
# Port buffers
# ==============================================================================

# Every port that switches is met by a buffer or an inverter alone: an input
# that also feeds logic, and an output that logic drives, get a buffer of
# their own at the pin.
proc buffer_like {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

set port_buffers {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set bare 0
  foreach pin [$net getITerms] {
    if {[$port getIoType] eq "INPUT" && ![buffer_like [$pin getInst]]} { set bare 1 }
    if {[$port getIoType] eq "OUTPUT" && [$pin isOutputSignal] && ![buffer_like [$pin getInst]]} { set bare 1 }
  }
  if {!$bare} continue
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [microns [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]]
  set y [microns [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [dbu $row_height])}]]
  set name port_buffer_[regsub -all {[^A-Za-z0-9_]} [$port getName] _]
  lappend port_buffers [insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
    -buffer_name $name -net_name ${name}_net -location [list $x $y]]
}
puts "port buffers: [llength $port_buffers]"

# ==============================================================================
# Macro clock pins off the tree
# ==============================================================================

# The tree builder would give the macros a tree of their own, clocked well
# before the registers. The regfiles' clock pins, and the clock gates of the
# replay macros, come off the clock until the register tree stands.
proc beside_pin {pin gap} {
  global macro_halo
  set macro [[$pin getInst] getBBox]
  set box [$pin getBBox]
  set x [microns [$box xMin]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x - [microns [$macro xMin]] < [microns [$macro xMax]] - $x} {
    set x [expr {[microns [$macro xMin]] - $macro_halo - $gap}]
  } else {
    set x [expr {[microns [$macro xMax]] + $macro_halo + $gap}]
  }
  list $x $y
}

set clock_root [[$block findBTerm clk_core] getNet]
set regfile_clocks [dict create]
set replay_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {$net eq $clock_root} {
      dict lappend regfile_clocks $inst $pin
      $pin disconnect
      continue
    }
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
        set gate_clock [$gate findITerm CLK]
        if {[$gate_clock getNet] eq $clock_root} {
          lappend replay_gates [list $gate $pin]
          $gate_clock disconnect
          $gate setLocation {*}[lmap value [beside_pin $pin 3.0] { dbu $value }]
        }
      }
    }
  }
}
puts "regfiles off the tree: [dict size $regfile_clocks], replay clock gates: [llength $replay_gates]"

# ==============================================================================
# Trunk along the strip
# ==============================================================================

# The root buffer stands under the clock pin and feeds the trunk at the
# strip's centre. The trunk halves at every level along the strip's middle
# row, so that each of its taps, evenly spaced, is reached by the same cells
# and lengths of wire. Every clk_core sink joins the tap nearest to it in x,
# and the tree builder makes the trees below the taps.
set core     [$block getCoreArea]
set core_lx  [microns [$core xMin]]
set core_ux  [microns [$core xMax]]
set middle_y [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2}]
set pin_box  [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x    [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

set trunk_root [new_buffer $trunk_root_cell clk_core_trunk_root $clock_root \
  $pin_x [expr {[microns [$core yMax]] - 2.0}]]
set trunk [list $trunk_root]

proc branch {input west east level name} {
  global trunk trunk_cells trunk_levels middle_y
  set x [expr {($west + $east) / 2}]
  set inst [new_buffer [lindex $trunk_cells $level] $name $input $x $middle_y]
  lappend trunk $inst
  if {$level == $trunk_levels} {
    return [list $inst]
  }
  set net [output_net $inst]
  concat [branch $net $west $x [expr {$level + 1}] ${name}_0] \
         [branch $net $x $east [expr {$level + 1}] ${name}_1]
}

set taps [branch [output_net $trunk_root] $core_lx $core_ux 0 clk_core_trunk]
set tap_pitch [expr {($core_ux - $core_lx) / [llength $taps]}]

foreach pin [$clock_root getITerms] {
  set inst [$pin getInst]
  if {$inst eq $trunk_root} continue
  set x [lindex [centre_of $inst] 0]
  set index [expr {min([llength $taps] - 1, max(0, int(($x - $core_lx) / $tap_pitch)))}]
  $pin disconnect
  $pin connect [output_net [lindex $taps $index]]
}

foreach tap $taps {
  puts [format "tap %-18s at %6.1f %5.1f  %5d sinks" [$tap getName] {*}[centre_of $tap] \
    [expr {[llength [[output_net $tap] getITerms]] - 1}]]
}

# The trunk's cells and the port buffers stay as built. The tree builder may
# still add cells on the trunk's nets, where a branch needs delay to meet the
# others.
detailed_placement
set_dont_touch [lmap inst [concat $trunk $port_buffers] { $inst getName }]

# ==============================================================================
# Trees below the taps, the clock gates and the other clocks
# ==============================================================================

# The tree builder balances clk_cfg's tree against clk_core's, because the
# paths between them would otherwise need hold cells.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew

# ==============================================================================
# Macro clock pins onto the register tree
# ==============================================================================

# A leaf net drives register clock pins and is reached from clk_core through
# buffers alone, so that no clock gate stands between it and the pin hung on it.
proc ungated_leaf {net root} {
  while {1} {
    if {$net eq $root} { return 1 }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set flops 0
  set driver "NULL"
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } elseif {[string match SDFH* [[[$pin getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops && $driver ne "NULL" && [ungated_leaf $net $clock_root]} {
    lappend leaves [list $net {*}[centre_of $driver]]
  }
}
puts "ungated leaf nets: [llength $leaves]"

# The net that feeds a tree buffer's input
proc net_above {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [[[$pin getInst] findITerm A] getNet]
    }
  }
  error "[$net getName] has no driver"
}

proc nearest_leaf {x y} {
  global leaves
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# The macro clock pins load 25 fF each, so each regfile gets a buffer of its own
# beside its pins. It stands in for a leaf buffer, fed macro_clock_lead levels
# higher than the nearest leaf, so the regfile is clocked that many levels
# ahead of the registers around it.
dict for {macro pins} $regfile_clocks {
  lassign [beside_pin [lindex $pins 0] 1.0] x y
  set feed [nearest_leaf $x $y]
  for {set level 0} {$level <= $macro_clock_lead} {incr level} {
    set feed [net_above $feed]
  }
  set buffer [new_buffer $macro_clock_cell [$macro getName]_clock $feed $x $y]
  set buffer_net [output_net $buffer]
  foreach pin $pins {
    $pin connect $buffer_net
  }
  puts [format "%-32s on %s" [$macro getName] [$feed getName]]
}

# A replay macro's clock gate and a buffer beside the macro take the place of
# the two lowest levels of the tree, and the gate is fed macro_clock_lead
# levels higher still.
foreach entry $replay_gates {
  lassign $entry gate pin
  lassign [centre_of $gate] x y
  set feed [nearest_leaf $x $y]
  for {set level 0} {$level <= $macro_clock_lead + 1} {incr level} {
    set feed [net_above $feed]
  }
  [$gate findITerm CLK] connect $feed
  lassign [beside_pin $pin 1.0] x y
  set gated [$pin getNet]
  $pin disconnect
  set buffer [new_buffer $macro_clock_cell [[$pin getInst] getName]_clock $gated $x $y]
  $pin connect [output_net $buffer]
  puts [format "%-32s on %s" [$gate getName] [$feed getName]]
}

detailed_placement

# even out the tree with the macros on it
repair_clock_tree -max_skew $clock_max_skew

# ==============================================================================
# clk_cfg balanced with clk_core
# ==============================================================================

# clk_cfg's tree is far smaller than clk_core's, so buffers at its root bring
# its registers' mean arrival up to clk_core's at the slow corner, to within
# half a buffer's delay.
estimate_parasitics -placement
set pin_box [[lindex [[$block findBTerm clk_cfg] getBPins] 0] getBBox]
set pin_x   [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y   [expr {[microns [$core yMax]] - 1.0}]
set cfg_delays {}
while {1} {
  set gap [expr {[mean_clock_latency clk_core SS] - [mean_clock_latency clk_cfg SS]}]
  puts [format "clk_cfg mean arrival %.1f ps before clk_core's" $gap]
  if {$gap < $cfg_delay_step / 2 || [llength $cfg_delays] >= 8} break
  set name clk_cfg_delay_[llength $cfg_delays]
  set root [[[$block findBTerm clk_cfg] getNet] getName]
  lappend cfg_delays [insert_buffer -net $root -buffer_cell $cfg_delay_cell \
    -buffer_name $name -net_name ${name}_out -location [list $pin_x $pin_y]]
  estimate_parasitics -placement
}
detailed_placement
if {[llength $cfg_delays]} {
  set_dont_touch [lmap inst $cfg_delays { $inst getName }]
}

# ==============================================================================
# Scan chain order by clock leaf
# ==============================================================================

# A shift from a flop to one on another leaf meets the skew of the two leaves
# and the derate of their separate branches, and needed hold cells on three of
# four such hops in release 1.2. Each chain keeps its flops, head and tail, so
# its length and scan_out stay as stitched, but its flops are taken leaf by
# leaf, the nearest leaf next.
proc scan_load {net} {
  set pending [list $net]
  set found {}
  set buffers {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend buffers $inst
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend pending $out }
      }
    }
  }
  if {[llength $found] != 1} {
    error "[$net getName]: [llength $found] scan loads"
  }
  list [lindex $found 0] $buffers
}

# the flop behind a pin, through buffers and inverters
proc flop_behind {pin} {
  set net [$pin getNet]
  while {1} {
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "NULL"} { error "[$net getName] has no driver" }
    if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
}

proc chain_members {index} {
  set block [ord::get_db_block]
  set tail [flop_behind [[$block findInst scan_out_gate_$index] findITerm A]]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  set buffers {}
  lassign [scan_load $net] flop -
  while {1} {
    lappend members $flop
    if {$flop eq $tail} break
    if {[llength $members] > 100000} { error "chain $index does not reach its tail" }
    lassign [scan_load [[$flop findITerm QN] getNet]] flop path
    lappend buffers {*}$path
  }
  list $members $buffers
}

proc distance {a b} {
  lassign [centre_of $a] ax ay
  lassign [centre_of $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# the members of one leaf from the flop nearest to the last one placed
proc walk {from flops} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance 1e30
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set gap [distance $from [lindex $flops $index]]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
    }
    set from [lindex $flops $best]
    lappend order $from
    set flops [lreplace $flops $best $best]
  }
  return $order
}

proc order_by_leaf {members} {
  set head [lindex $members 0]
  set tail [lindex $members end]
  set leaves [dict create]
  foreach flop [lrange $members 1 end-1] {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set tail_leaf [[$tail findITerm CLK] getNet]
  set order [list $head]
  set current [[$head findITerm CLK] getNet]
  while {[dict size $leaves]} {
    if {![dict exists $leaves $current]} {
      set best ""
      set best_distance 1e30
      dict for {leaf flops} $leaves {
        if {$leaf eq $tail_leaf && [dict size $leaves] > 1} continue
        foreach flop $flops {
          set gap [distance [lindex $order end] $flop]
          if {$gap < $best_distance} {
            set best $leaf
            set best_distance $gap
          }
        }
      }
      set current $best
    }
    lappend order {*}[walk [lindex $order end] [dict get $leaves $current]]
    dict unset leaves $current
  }
  lappend order $tail
}

proc leaf_changes {chain} {
  set changes 0
  for {set index 1} {$index < [llength $chain]} {incr index} {
    if {[[[lindex $chain $index] findITerm CLK] getNet] ne [[[lindex $chain $index-1] findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

set before_total 0
set after_total 0
set old_buffers {}
for {set index 0} {$index < 12} {incr index} {
  lassign [chain_members $index] members path
  lappend old_buffers {*}$path
  set order [order_by_leaf $members]
  if {[llength $order] != [llength $members]} {
    error "chain $index: [llength $order] flops ordered of [llength $members]"
  }
  set before [leaf_changes $members]
  set after [leaf_changes $order]
  incr before_total $before
  incr after_total $after
  for {set position 1} {$position < [llength $order]} {incr position} {
    set scan_in [[lindex $order $position] findITerm SI]
    $scan_in disconnect
    $scan_in connect [[[lindex $order $position-1] findITerm QN] getNet]
  }
  puts [format "chain %2d  %5d flops  leaf changes %5d before, %4d after" $index [llength $order] $before $after]
}
puts "leaf changes in all chains: $before_total before, $after_total after"

# buffers that fed only the old shift paths
set removed 0
set again 1
while {$again} {
  set again 0
  set kept {}
  foreach inst $old_buffers {
    set out [[$inst findITerm Y] getNet]
    set loads 0
    if {$out ne "NULL"} {
      foreach pin [$out getITerms] {
        if {[$pin isInputSignal]} { incr loads }
      }
      incr loads [llength [$out getBTerms]]
    }
    if {$loads} {
      lappend kept $inst
      continue
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} { odb::dbNet_destroy $out }
    incr removed
    set again 1
  }
  set old_buffers $kept
}
puts "buffers of the old shift paths removed: $removed"

# ==============================================================================
# Constraints on the built tree
# ==============================================================================

# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
quiet_scan_enable_arcs

estimate_parasitics -placement
report_port_register_skew $build_dir/8_cts.ports_before_repair.rpt $port_skew_limits

# ==============================================================================
# Repair at both corners
# ==============================================================================

repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $cts_hold_margin
detailed_placement
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement
report_clock_latency > $build_dir/8_cts.latency.rpt
report_port_register_skew $build_dir/8_cts.ports.rpt $port_skew_limits
report_corner_stage 8_cts

write_db $build_dir/8_cts.odb
