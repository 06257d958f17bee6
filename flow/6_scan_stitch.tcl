# ==============================================================================
# 6_scan_stitch.tcl : scan chains by clock domain and location
# ==============================================================================

source flow/common.tcl

open_stage $build_dir/5_global_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ==============================================================================
# Spare cells
# ==============================================================================

source flow/spares.tcl
add_spares

# ==============================================================================
# Clock domain of each scan flop
# ==============================================================================

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "[[$iterm getInst] getName]: no clock port behind its clock pin"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops [dict create clk_core {} clk_cfg {} clk_sb {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend flops [clock_port [$inst findITerm CLK]] $inst
}

# ==============================================================================
# Chain order
# ==============================================================================

# Each chain takes an equal share of its domain's flops, cut from west to east,
# and runs through them in columns of about 10 um, north and south in turn.
proc order_chains {insts count} {
  set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[centre $inst] }]]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set part  [lrange $by_x $first $last]
    set west  [lindex $part 0 1]
    set keyed {}
    foreach entry $part {
      lassign $entry inst x y
      set column [expr {($x - $west) / [dbu 10.0]}]
      set key [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $inst $column $key]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    lappend chains [lmap entry $keyed { lindex $entry 0 }]
  }
  return $chains
}

# A synchronizer's first stage may feed only its second stage in functional
# mode, so it never ends a chain: the last other flop takes its place.
proc end_off_synchronizer {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match "*first_stage*" [[lindex $chain $index] getName]]} {
      set tail [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $tail]]
    }
  }
  error "a chain holds only synchronizer first stages"
}

set chains [dict create]
set index 0
foreach {domain count} [list clk_core $core_chains clk_cfg 1 clk_sb 1] {
  foreach chain [order_chains [dict get $flops $domain] $count] {
    dict set chains $index [list $domain [end_off_synchronizer $chain]]
    incr index
  }
}
if {$index != 12} {
  error "$index chains instead of 12"
}

# ==============================================================================
# Stitch
# ==============================================================================

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}


set buffer_master [$db findMaster $scan_buffer]

dict for {index entry} $chains {
  lassign $entry domain chain

  # head on scan_in, then each flop's SI on the QN of the one before
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $chain {
    set scan_in [$flop findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties scan_out low; that driver gives way to a buffer from the tail.
  set out [port_net "scan_out\[$index\]"]
  foreach pin [$out getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
      $pin disconnect
      set loads 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          incr loads
        }
      }
      if {!$loads} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out
  $buffer setLocation {*}[centre [lindex $chain end]]
  $buffer setPlacementStatus PLACED

  puts [format "chain %2d  %-8s %5d flops  %s ... %s" $index $domain [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# ==============================================================================
# scan_en buffer tree
# ==============================================================================

# Sinks are split at the median of their longer side until a group fits one
# buffer, which stands at the group's centre; the buffers are the next level.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [split_sinks [lrange $sorted $half end] $limit]
}

unset_dont_touch [get_nets scan_en]
set root [port_net scan_en]
set sinks {}
foreach pin [$root getITerms] {
  lappend sinks [list $pin {*}[centre [$pin getInst]]]
}

set level 0
set buffers 0
while {[llength $sinks] > $scan_fanout} {
  set next {}
  foreach group [split_sinks $sinks $scan_fanout] {
    set name "scan_en_buffer_${level}_[llength $next]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    set x 0
    set y 0
    foreach sink $group {
      lassign $sink pin sink_x sink_y
      $pin disconnect
      $pin connect $net
      incr x $sink_x
      incr y $sink_y
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $root
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set sinks $next
  incr level
}
puts "scan_en tree: $buffers buffers on $level levels"

global_connect
write_db $build_dir/6_scan_stitch.odb
