# ==============================================================================
# spares.tcl : spare cells placed by cluster and spread
# ==============================================================================

# Sourced by the scan stitch with the first global placement open, ahead of
# the stitch, so that spare flops join the chains and the clock tree from the
# start. Spare gates and tie cells are fixed (FIRM) and dont_touch. Spare flops are
# fixed only, because the tree builder stops on a dont_touch sink.

# ==============================================================================
# Anchors
# ==============================================================================

# Centre of the registers whose RTL names match any of the patterns. Names
# lose their escapes and synthesis's suffix before the match.
proc register_centre {patterns} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [regsub {\[\d+\]} [lindex [split [string map {\\ ""} [$inst getName]] \$] 0] ""]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "no register matches $patterns"
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
}

# ==============================================================================
# Free sites
# ==============================================================================

# Each row keeps a sorted list of blocked spans: taps and end caps, macros
# widened by the channel gap, the pin bands, and spares already placed.
proc spare_rows {} {
  global spare_macro_gap spare_edge_gap spare_rows
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set macro_gap [dbu $spare_macro_gap]
  set edge_gap  [dbu $spare_edge_gap]

  set blockers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      lappend blockers [list [expr {[$box xMin] - $macro_gap}] [expr {[$box yMin] - $macro_gap}] \
                             [expr {[$box xMax] + $macro_gap}] [expr {[$box yMax] + $macro_gap}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set spare_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_ly [$box yMin]
    set row_uy [$box yMax]
    if {$row_uy > [$core yMax] - $edge_gap || $row_ly < [$core yMin] + $edge_gap} continue
    set spans [list [list -1 [expr {[$core xMin] + $edge_gap}]] \
                    [list [expr {[$core xMax] - $edge_gap}] [expr {[$core xMax] + 1}]]]
    foreach blocker $blockers {
      lassign $blocker lx ly ux uy
      if {$uy > $row_ly && $ly < $row_uy} {
        lappend spans [list $lx $ux]
      }
    }
    lappend spare_rows [list $row [$box xMin] [$box xMax] $row_ly $row_uy [lsort -integer -index 0 $spans]]
  }
}

# Site-aligned x nearest to x in a free gap of the row that fits the width,
# or -1
proc nearest_free_x {entry x width} {
  lassign $entry row row_lx row_ux row_ly row_uy spans
  set site [[$row getSite] getWidth]
  set best -1
  set best_distance 1e30
  set gap_lx $row_lx
  foreach span [concat $spans [list [list $row_ux $row_ux]]] {
    lassign $span span_lx span_ux
    set gap_ux [expr {min($span_lx, $row_ux)}]
    set first [expr {$row_lx + (($gap_lx - $row_lx + $site - 1) / $site) * $site}]
    set last  [expr {$row_lx + (($gap_ux - $width - $row_lx) / $site) * $site}]
    if {$last >= $first} {
      set want [expr {$row_lx + round(double($x - $width / 2 - $row_lx) / $site) * $site}]
      set candidate [expr {min(max($want, $first), $last)}]
      set distance [expr {abs($candidate + $width / 2 - $x)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    set gap_lx [expr {max($gap_lx, $span_ux)}]
  }
  return $best
}

# Puts an instance on the free site nearest the point and blocks that site.
proc place_spare {inst x y} {
  global spare_rows
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost 1e30
  set index 0
  foreach entry $spare_rows {
    lassign $entry row row_lx row_ux row_ly row_uy
    set dy [expr {abs(($row_ly + $row_uy) / 2 - $y)}]
    if {$dy < $best_cost} {
      set free_x [nearest_free_x $entry $x $width]
      if {$free_x >= 0} {
        set cost [expr {$dy + abs($free_x + $width / 2 - $x)}]
        if {$cost < $best_cost} {
          set best [list $index $free_x]
          set best_cost $cost
        }
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "no free site for [$inst getName]"
  }
  lassign $best index free_x
  set entry [lindex $spare_rows $index]
  lassign $entry row row_lx row_ux row_ly row_uy spans
  $inst setOrient [$row getOrient]
  $inst setLocation $free_x $row_ly
  $inst setPlacementStatus FIRM
  lappend spans [list $free_x [expr {$free_x + $width}]]
  lset spare_rows $index 5 [lsort -integer -index 0 $spans]
}

# ==============================================================================
# Groups
# ==============================================================================

proc input_terms {inst} {
  set found {}
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend found $term
    }
  }
  return $found
}

# One group of spares at a point: the mix's cells, largest first, then their
# tie cells. Returns the group's instances.
proc add_spare_group {name mix x y} {
  global spare_tie_cell spare_tie_fanout spare_flop_cell
  set block [ord::get_db_block]
  set db    [ord::get_db]

  set cells {}
  foreach {kind count} $mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      if {[regexp {^flop:(\S+)$} $kind -> clock]} {
        lappend cells [list $spare_flop_cell $clock]
      } else {
        lappend cells [list $kind ""]
      }
    }
  }
  set cells [lsort -command {apply {{a b} {
    expr {[[[ord::get_db] findMaster [lindex $b 0]] getWidth] - [[[ord::get_db] findMaster [lindex $a 0]] getWidth]}
  }}} $cells]

  set insts {}
  set tie_loads {}
  set index 0
  foreach cell $cells {
    lassign $cell master_name clock
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    set short [lindex [split $master_name _] 0]
    set inst [odb::dbInst_create $block $master [format "spare_%s_%02d_%s" $name $index $short]]
    place_spare $inst $x $y
    if {$clock ne ""} {
      [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
      # scan_en stays dont_touch until the stitch builds its tree.
      set scan_enable [[$block findBTerm scan_en] getNet]
      set held [$scan_enable isDoNotTouch]
      $scan_enable setDoNotTouch 0
      [$inst findITerm SE] connect $scan_enable
      $scan_enable setDoNotTouch $held
      set output [odb::dbNet_create $block "[$inst getName]_qn"]
      [$inst findITerm QN] connect $output
      lappend tie_loads [$inst findITerm D]
    } else {
      lappend tie_loads {*}[input_terms $inst]
    }
    lappend insts $inst
    incr index
  }

  set tie_master [$db findMaster $spare_tie_cell]
  set tie_count [expr {([llength $tie_loads] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set inst [odb::dbInst_create $block $tie_master "spare_${name}_tie_$tie"]
    place_spare $inst $x $y
    set net [odb::dbNet_create $block "spare_${name}_tie_${tie}_net"]
    [$inst findITerm L] connect $net
    foreach term [lrange $tie_loads [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
      $term connect $net
    }
    $net setDoNotTouch 1
    lappend insts $inst
  }

  foreach inst $insts {
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  return $insts
}

# ==============================================================================
# Clusters and spread
# ==============================================================================

proc add_spares {} {
  global spare_mixes spare_clusters spare_spread_pitch spare_spread_rows spare_cluster_gap
  global spare_macro_gap spare_edge_gap
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  spare_rows

  set centres {}
  set total 0
  foreach {name mix_name patterns} $spare_clusters {
    lassign [register_centre $patterns] x y registers
    set insts [add_spare_group $name [dict get $spare_mixes $mix_name] $x $y]
    incr total [llength $insts]
    lappend centres [list $x $y]
    puts [format "spare cluster %-10s %-9s at %6.1f %5.1f  %3d cells  (%d registers)" \
      $name $mix_name [microns $x] [microns $y] [llength $insts] $registers]
  }

  # The spread takes one point in each pitch of each spread row, the one
  # nearest the pitch's middle that stands clear of the macros and pin bands
  # by the gaps of the sites and of every cluster.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set macro_gap [dbu [expr {$spare_macro_gap + 2.0}]]
  set edge_gap  [dbu [expr {$spare_edge_gap + 2.0}]]
  set pitch [dbu $spare_spread_pitch]
  set step  [dbu 1.0]
  set bins  [expr {int([$core dx] / $pitch)}]
  set points 0
  foreach fraction $spare_spread_rows {
    set y [expr {round([$core yMin] + $fraction * [$core dy])}]
    for {set bin 0} {$bin < $bins} {incr bin} {
      set bin_lx [expr {[$core xMin] + $bin * [$core dx] / $bins}]
      set bin_ux [expr {[$core xMin] + ($bin + 1) * [$core dx] / $bins}]
      set middle [expr {($bin_lx + $bin_ux) / 2}]
      set best ""
      for {set x $bin_lx} {$x <= $bin_ux} {incr x $step} {
        if {$x < [$core xMin] + $edge_gap || $x > [$core xMax] - $edge_gap} continue
        if {$y > [$core yMax] - $edge_gap || $y < [$core yMin] + $edge_gap} continue
        set clear 1
        foreach box $macros {
          if {$x > [$box xMin] - $macro_gap && $x < [$box xMax] + $macro_gap &&
              $y > [$box yMin] - $macro_gap && $y < [$box yMax] + $macro_gap} {
            set clear 0
            break
          }
        }
        foreach centre $centres {
          lassign $centre centre_x centre_y
          if {hypot($x - $centre_x, $y - $centre_y) < [dbu $spare_cluster_gap]} {
            set clear 0
            break
          }
        }
        if {$clear && ($best eq "" || abs($x - $middle) < abs($best - $middle))} {
          set best $x
        }
      }
      if {$best eq ""} continue
      set insts [add_spare_group [format "spread_%02d" $points] [dict get $spare_mixes spread] $best $y]
      incr total [llength $insts]
      incr points
    }
  }
  puts "spare spread: $points points"
  puts "spare cells: $total"
}
