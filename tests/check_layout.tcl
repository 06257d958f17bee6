# ==============================================================================
# check_layout.tcl : placed layout against floorplan and scan targets
# ==============================================================================

# LAYOUT_DEF=build/flow/7_place.def SYNTH_NETLIST=build/flow/1_synth.v \
#   openroad -no_init -no_splash -exit tests/check_layout.tcl   (exit 1 on a miss)

source flow/settings.tcl

# outline of the settings, before the measured figures take these names
set settings_outline [list $die_width $die_height $core_width $core_height]

set layout_def    [expr {[info exists ::env(LAYOUT_DEF)]    ? $::env(LAYOUT_DEF)    : "$build_dir/7_place.def"}]
set synth_netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$build_dir/1_synth.v"}]

# ==============================================================================
# Targets
# ==============================================================================

set target_aspect       4.0
set aspect_tolerance    0.01
set target_core_height  86.0
set target_utilization  0.47
set utilization_band    0.005
set target_top_layer    M7
set target_chains       {clk_core 10 clk_cfg 1 clk_sb 1}
set chain_spread        1
set target_slvt_share   0.25

set north_prefixes      {axil_ sb_ clk_ rst_ scan_}

# ==============================================================================
# Result lines
# ==============================================================================

set misses 0

# One line for each target, then any detail lines below it
proc result {passed target measured {details {}}} {
  global misses
  if {$passed eq "info"} {
    set status INFO
  } elseif {$passed} {
    set status PASS
  } else {
    set status FAIL
    incr misses
  }
  puts [format "%-4s  %-32s %s" $status $target $measured]
  foreach line $details {
    puts [format "      %-32s %s" "" $line]
  }
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ==============================================================================
# Design
# ==============================================================================

foreach file [list $layout_def $synth_netlist] {
  if {![file readable $file]} {
    puts stderr "check_layout: cannot read $file"
    exit 2
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_def

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set die   [$block getDieArea]

proc by_name {a b} {
  string compare [$a getName] [$b getName]
}

proc is_tap {inst} {
  expr {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

proc is_flop {master} {
  regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]
}

proc box_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set macros [lsort -command by_name $macros]

# ==============================================================================
# Die and core
# ==============================================================================

set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set die_aspect [expr {$die_width / $die_height}]
result [expr {abs($die_aspect - $target_aspect) <= $aspect_tolerance && $die_width > $die_height
              && $aspect == $target_aspect}] \
  "die aspect 4:1 east-west" \
  [format "%.3f (%.3f x %.3f um), settings %.1f" $die_aspect $die_width $die_height $aspect]

# The DEF holds no core outline, and rows were cut a halo short of every
# macro. Where the outermost rows stop at a macro's halo, the core is taken
# to run on to that macro's outer side, and equal west and east margins
# confirm the outline.
set row_lx  1e12
set row_ly  1e12
set row_ux -1e12
set row_uy -1e12
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_lx [expr {min($row_lx, [$box xMin])}]
  set row_ly [expr {min($row_ly, [$box yMin])}]
  set row_ux [expr {max($row_ux, [$box xMax])}]
  set row_uy [expr {max($row_uy, [$box yMax])}]
}
if {$row_lx > $row_ux} {
  puts stderr "check_layout: $layout_def has no rows"
  exit 2
}

set halo       [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set site_step  [expr {round($site_width * [$block getDbUnitsPerMicron])}]
set core_lx $row_lx
set core_ux $row_ux
foreach macro $macros {
  set box [$macro getBBox]
  set west_gap [expr {$row_lx - [$box xMax] - $halo}]
  set east_gap [expr {[$box xMin] - $halo - $row_ux}]
  if {$west_gap >= 0 && $west_gap < 2 * $site_step} {
    set core_lx [expr {min($core_lx, [$box xMin])}]
  }
  if {$east_gap >= 0 && $east_gap < 2 * $site_step} {
    set core_ux [expr {max($core_ux, [$box xMax])}]
  }
}
set core_ly $row_ly
set core_uy $row_uy

set core_width  [um [expr {$core_ux - $core_lx}]]
set core_height [um [expr {$core_uy - $core_ly}]]
set core_area   [expr {$core_width * $core_height}]
set west_margin [um [expr {$core_lx - [$die xMin]}]]
set east_margin [um [expr {[$die xMax] - $core_ux}]]
result [expr {abs($west_margin - $east_margin) <= 2 * $site_width}] \
  "core outline" \
  [format "%.3f x %.3f um, margins %.3f west, %.3f east, %.3f south, %.3f north" \
    $core_width $core_height $west_margin $east_margin \
    [um [expr {$core_ly - [$die yMin]}]] [um [expr {[$die yMax] - $core_uy}]]]

# The outline was fixed at RTL freeze and must not follow the cell area.
set frozen_outline {353.160 88.290 316.548 86.130}
set built_outline  [list $die_width $die_height $core_width $core_height]
set outline_equal 1
foreach frozen $frozen_outline built $built_outline setting $settings_outline {
  if {abs($frozen - $built) > 0.0005 || abs($frozen - $setting) > 0.0005} {
    set outline_equal 0
  }
}
result $outline_equal \
  "outline frozen at RTL freeze" \
  [format "die %.3f x %.3f um, core %.3f x %.3f um, frozen die %.3f x %.3f, core %.3f x %.3f" \
    {*}$built_outline {*}$frozen_outline]

result [expr {$core_height >= $target_core_height && $min_core_height >= $target_core_height}] \
  "core height >= 86 um" \
  [format "%.3f um (%d rows), settings min_core_height %.1f um" \
    $core_height [expr {round($core_height / $row_height)}] $min_core_height]

# ==============================================================================
# Utilization
# ==============================================================================

# Cell area of the synthesized netlist, by the LEF outline of each master
set synth_cells  0.0
set synth_macros 0.0
set unknown      {}
set file [open $synth_netlist]
while {[gets $file line] >= 0} {
  if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell_name]} continue
  if {$cell_name in {module input output inout wire assign}} continue
  set master [$db findMaster $cell_name]
  if {$master eq "NULL"} {
    lappend unknown $cell_name
    continue
  }
  if {[$master isBlock]} {
    set synth_macros [expr {$synth_macros + [box_area $master]}]
  } else {
    set synth_cells [expr {$synth_cells + [box_area $master]}]
  }
}
close $file
if {[llength $unknown]} {
  puts stderr "check_layout: $synth_netlist uses cells without LEF: [lsort -unique $unknown]"
  exit 2
}

set floorplan_utilization [expr {($synth_cells + $synth_macros) / $core_area}]
result [expr {abs($floorplan_utilization - $target_utilization) <= $utilization_band
              && $target_util == $target_utilization}] \
  "utilization at floorplan 47%" \
  [format "%.2f%% (cells %.1f + macros %.1f um2 over %.1f um2), settings %.2f" \
    [expr {100 * $floorplan_utilization}] $synth_cells $synth_macros $core_area $target_util]

set placed_cells  0.0
set placed_macros 0.0
foreach inst $cells {
  if {![is_tap $inst]} {
    set placed_cells [expr {$placed_cells + [box_area [$inst getMaster]]}]
  }
}
foreach macro $macros {
  set placed_macros [expr {$placed_macros + [box_area [$macro getMaster]]}]
}
result info "utilization placed" \
  [format "%.2f%% (cells %.1f + macros %.1f um2)" \
    [expr {100 * ($placed_cells + $placed_macros) / $core_area}] $placed_cells $placed_macros]

# ==============================================================================
# Macros
# ==============================================================================

set opposite {W E E W N S S N}

# Edge of a master that holds its signal pins, from the LEF
proc pin_edge {master} {
  set width  [$master getWidth]
  set height [$master getHeight]
  set count [dict create W 0 E 0 S 0 N 0]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape xMin] <= 0}       { dict incr count W }
        if {[$shape xMax] >= $width}  { dict incr count E }
        if {[$shape yMin] <= 0}       { dict incr count S }
        if {[$shape yMax] >= $height} { dict incr count N }
      }
    }
  }
  set sides [lsort -integer -decreasing -stride 2 -index 1 $count]
  if {[lindex $sides 3] > 0} {
    error "[$master getName]: signal pins on more than one edge"
  }
  lindex $sides 0
}

# The edge after placement, for the upright orientations
proc placed_edge {edge orientation} {
  set flip [dict create R0 {} MY {W E E W} MX {N S S N} R180 {W E E W N S S N}]
  if {![dict exists $flip $orientation]} {
    return ""
  }
  set map [dict get $flip $orientation]
  expr {[dict exists $map $edge] ? [dict get $map $edge] : $edge}
}

set macro_edge [dict create]
foreach macro $macros {
  dict set macro_edge $macro [placed_edge [pin_edge [$macro getMaster]] [$macro getOrient]]
}

# Inside the core
set outside {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < $core_lx || [$box xMax] > $core_ux || [$box yMin] < $core_ly || [$box yMax] > $core_uy
      || [$macro getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    lappend outside [$macro getName]
  }
}
result [expr {[llength $macros] == 12 && ![llength $outside]}] \
  "macros fixed inside the core" \
  [format "%d of %d%s" [expr {[llength $macros] - [llength $outside]}] [llength $macros] \
    [expr {[llength $outside] ? ", outside or not fixed: [join $outside {, }]" : ""}]]

# Replay macros: upright, on the south core edge, pins toward their band
set m4_pitch [[$tech findLayer M4] getPitch]
set replay [dict create]
foreach macro $macros {
  if {[[$macro getMaster] getName] ne $replay_master} continue
  regexp {^([^.]+)\.} [$macro getName] -> unit
  dict lappend replay $unit $macro
}
set replay_faults {}
set replay_details {}
set replay_count 0
dict for {unit pair} $replay {
  incr replay_count [llength $pair]
  if {[llength $pair] != 2} {
    lappend replay_faults "$unit has [llength $pair] replay macros"
    continue
  }
  set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
  lassign $pair west east
  set band_lx [[$west getBBox] xMax]
  set band_ux [[$east getBBox] xMin]

  set xs {}
  foreach inst $cells {
    if {[string match "$unit.*" [$inst getName]] && [is_flop [$inst getMaster]]} {
      lappend xs [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    }
  }
  set xs [lsort -integer $xs]
  set median [lindex $xs [expr {[llength $xs] / 2}]]

  foreach macro $pair toward {E W} {
    set box [$macro getBBox]
    set name [$macro getName]
    set orientation [$macro getOrient]
    set edge [dict get $macro_edge $macro]
    if {$orientation ni {R0 MY}} {
      lappend replay_faults "$name is $orientation"
    }
    if {[$box yMin] - $core_ly >= $m4_pitch || [$box yMin] < $core_ly} {
      lappend replay_faults [format "%s stands %.3f um off the south core edge" $name \
        [um [expr {[$box yMin] - $core_ly}]]]
    }
    if {$edge ne $toward} {
      lappend replay_faults "$name has its pins [dict get {W west E east N north S south {} unknown} $edge], away from its band"
    }
    lappend replay_details [format "%-30s %-3s pins %s, x %.3f to %.3f, %.3f um above the core edge" \
      $name $orientation $edge \
      [um [$box xMin]] [um [$box xMax]] [um [expr {[$box yMin] - $core_ly}]]]
  }
  if {![llength $xs] || $median <= $band_lx || $median >= $band_ux} {
    lappend replay_faults "$unit logic is not in its band"
  }
  lappend replay_details [format "%-30s band %.3f to %.3f um, %d registers at median x %.3f um" \
    $unit [um $band_lx] [um $band_ux] [llength $xs] [expr {[llength $xs] ? [um $median] : 0}]]
}
result [expr {$replay_count == 4 && ![llength $replay_faults]}] \
  "replay macros south upright" \
  [expr {[llength $replay_faults] ? [join $replay_faults "; "] \
         : "$replay_count flush with the south core edge, R0 or MY, pins toward their band"}] \
  $replay_details

# No pin edge facing the back of another macro, and room for logic in front of it
set facing_faults {}
foreach macro $macros {
  set edge [dict get $macro_edge $macro]
  if {$edge eq ""} {
    lappend facing_faults "[$macro getName] is [$macro getOrient]"
    continue
  }
  set box [$macro getBBox]
  set nearest ""
  set gap 1e12
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    switch $edge {
      E { set overlap [expr {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]}]
          set distance [expr {[$other_box xMin] - [$box xMax]}] }
      W { set overlap [expr {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]}]
          set distance [expr {[$box xMin] - [$other_box xMax]}] }
      N { set overlap [expr {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]}]
          set distance [expr {[$other_box yMin] - [$box yMax]}] }
      S { set overlap [expr {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]}]
          set distance [expr {[$box yMin] - [$other_box yMax]}] }
    }
    if {$overlap && $distance >= 0 && $distance < $gap} {
      set nearest $other
      set gap $distance
    }
  }
  if {$nearest eq ""} {
    set gap [dict get [list E [expr {$core_ux - [$box xMax]}] W [expr {[$box xMin] - $core_lx}] \
                            N [expr {$core_uy - [$box yMax]}] S [expr {[$box yMin] - $core_ly}]] $edge]
  } elseif {[dict get $macro_edge $nearest] ne [dict get $opposite $edge]} {
    lappend facing_faults "[$macro getName] faces the back of [$nearest getName]"
  }
  if {$gap <= 2 * $halo} {
    lappend facing_faults [format "%s has %.3f um in front of its pins" [$macro getName] [um $gap]]
  }
}
result [expr {![llength $facing_faults]}] \
  "macro pins face logic" \
  [expr {[llength $facing_faults] ? [join $facing_faults "; "] \
         : "no pin edge faces another macro's back, every pin edge has room for logic"}]

# Keep-outs
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set lx [expr {[$box xMin] - $halo}]
  set ly [expr {[$box yMin] - $halo}]
  set ux [expr {[$box xMax] + $halo}]
  set uy [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $ux && [$cell xMax] > $lx && [$cell yMin] < $uy && [$cell yMax] > $ly} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
result [expr {![llength $intruders]}] \
  "macro keep-outs clear" \
  [format "%d cells within %.1f um of a macro%s" [llength $intruders] $macro_halo \
    [expr {[llength $intruders] ? ": [join [lrange $intruders 0 4] {, }]" : ""}]]

# ==============================================================================
# Pins and layers
# ==============================================================================

proc expected_side {name} {
  global north_prefixes
  if {[string match host_* $name]} { return W }
  if {[string match opt_* $name]}  { return E }
  foreach prefix $north_prefixes {
    if {[string match $prefix* $name]} { return N }
  }
  return ""
}

set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set sides [dict create W 0 E 0 N 0 S 0]
set pin_faults {}
set layer_faults {}
set pin_layers {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  set placed_side ""
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      lappend pin_layers [[$shape getTechLayer] getName]
      if {$level > $top_level} {
        lappend layer_faults "$name on [[$shape getTechLayer] getName]"
      }
      if {[$shape xMin] <= [$die xMin]} {
        set placed_side W
      } elseif {[$shape xMax] >= [$die xMax]} {
        set placed_side E
      } elseif {[$shape yMax] >= [$die yMax]} {
        set placed_side N
      } elseif {[$shape yMin] <= [$die yMin]} {
        set placed_side S
      }
    }
  }
  if {$placed_side eq ""} {
    lappend pin_faults "$name not on the die edge"
    continue
  }
  dict incr sides $placed_side
  set wanted [expr {$placed_side eq "S" ? "none" : [expected_side $name]}]
  if {$placed_side ne $wanted} {
    lappend pin_faults "$name on the [dict get {W west E east N north S south} $placed_side] edge"
  }
}
result [expr {![llength $pin_faults]}] \
  "pin sides" \
  [format "west %d, east %d, north %d, south %d%s" \
    [dict get $sides W] [dict get $sides E] [dict get $sides N] [dict get $sides S] \
    [expr {[llength $pin_faults] ? "; [llength $pin_faults] misplaced: [join [lrange $pin_faults 0 4] {, }]" : ""}]]

set signal_top [lindex [split $signal_layers -] end]
set clock_top  [lindex [split $clock_layers -] end]
result [expr {![llength $layer_faults] && $signal_top eq $target_top_layer && $clock_top eq $target_top_layer}] \
  "routing layers up to M7" \
  [format "signal pins on %s; settings signal %s, clock %s%s" \
    [join [lsort -unique $pin_layers] ", "] $signal_layers $clock_layers \
    [expr {[llength $layer_faults] ? "; above $target_top_layer: [join [lrange $layer_faults 0 4] {, }]" : ""}]]

# ==============================================================================
# Scan chains
# ==============================================================================

proc is_repeater {master} {
  regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

proc is_inverter {master} {
  regexp {^(INV|CKINV)} [$master getName]
}

# Clock port behind a clock pin, through repeaters and clock gates
proc clock_port {net} {
  global clock_of_net
  set start $net
  if {[info exists clock_of_net($start)]} {
    return $clock_of_net($start)
  }
  set port ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set clock_of_net($start) $port
  return $port
}

# Scan inputs and scan outputs reached from a net through repeaters, with
# the inversions on the way
proc scan_loads {net inversions} {
  set found {}
  set queue [list $net $inversions]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net inversions]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [list port [$port getName] $inversions]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[[$pin getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[is_repeater $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output [expr {$inversions + [is_inverter $master]}]
        }
      }
    }
  }
  return $found
}

set flops {}
foreach inst $cells {
  if {[is_flop [$inst getMaster]]} {
    lappend flops $inst
  }
}

set chains {}
set chain_faults {}
set chain_details {}
set on_chain [dict create]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  set domains {}
  set inversions 0
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net $inversions]
    if {[llength $loads] != 1} {
      set after [expr {[llength $members] ? [[lindex $members end] getName] : "scan_in\[$index\]"}]
      lappend chain_faults "chain $index has [llength $loads] scan loads after $after"
      break
    }
    lassign [lindex $loads 0] kind item inversions
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $on_chain $item]} {
      lappend chain_faults "chain $index meets [$item getName] a second time"
      break
    }
    if {![string match SDFH* [[$item getMaster] getName]]} {
      lappend chain_faults "chain $index runs through [[$item getMaster] getName] [$item getName]"
    }
    dict set on_chain $item $index
    lappend members $item
    lappend domains [clock_port [[$item findITerm CLK] getNet]]
    incr inversions
    set net [[$item findITerm QN] getNet]
  }
  set domains [lsort -unique $domains]
  if {$end ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index ends at [expr {$end eq {} ? {no port} : $end}]"
  }
  if {[llength $domains] != 1} {
    lappend chain_faults "chain $index has clocks [join $domains {, }]"
  }
  set last [expr {[llength $members] ? [[lindex $members end] getName] : ""}]
  lappend chains [list $index [lindex $domains 0] [llength $members] $last $inversions]
  lappend chain_details [format "chain %2d  %-8s %5d flops, %5d inversions, last %s" \
    $index [join $domains /] [llength $members] $inversions $last]
}

# Chains per domain and their lengths
set per_domain [dict create]
foreach chain $chains {
  lassign $chain index domain length
  dict lappend per_domain $domain $length
}
set counts {}
set spreads {}
set domain_ok [expr {[dict size $per_domain] == [dict size $target_chains]}]
dict for {domain wanted} $target_chains {
  set lengths [expr {[dict exists $per_domain $domain] ? [dict get $per_domain $domain] : {}}]
  lappend counts "[llength $lengths] $domain"
  if {[llength $lengths] != $wanted} {
    set domain_ok 0
  }
  if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    lappend spreads [format "%s %d to %d" $domain [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
    if {$spread > $chain_spread} {
      lappend chain_faults "$domain chains differ by $spread flops"
    }
  }
}

# Chains 0 to 9 on clk_core, 10 on clk_cfg, 11 on clk_sb
if {[info exists core_chains] && $core_chains != [dict get $target_chains clk_core]} {
  set domain_ok 0
  lappend chain_faults "settings give $core_chains clk_core chains"
}
foreach chain $chains {
  lassign $chain index domain
  set wanted [expr {$index < 10 ? "clk_core" : $index == 10 ? "clk_cfg" : $index == 11 ? "clk_sb" : ""}]
  if {$domain ne $wanted} {
    set domain_ok 0
    lappend chain_faults "chain $index on $domain instead of $wanted"
  }
}

set structure_faults [lsearch -all -inline -regexp $chain_faults {scan loads|second time|runs through|ends at}]
result [expr {$chain_count == 12 && ![llength $structure_faults]}] \
  "scan chains in to out" \
  [format "%d chains traced from scan_in to scan_out through SI and QN%s" $chain_count \
    [expr {[llength $structure_faults] ? "; [join [lrange $structure_faults 0 4] {; }]" : ""}]] \
  $chain_details

set domain_faults [lsearch -all -inline -regexp $chain_faults {clocks|settings give|instead of}]
result [expr {$domain_ok && ![llength $domain_faults]}] \
  "scan chains by clock" \
  "[join $counts {, }], one clock each[expr {[llength $domain_faults] ? {; } : {}}][join [lrange $domain_faults 0 4] {; }]"

set balance_faults [lsearch -all -inline -regexp $chain_faults {differ by}]
result [expr {![llength $balance_faults]}] \
  "scan chains balanced" \
  "[join $spreads {, }] flops (at most $chain_spread apart in a clock)"

set synchronizer_ends {}
foreach chain $chains {
  lassign $chain index domain length last
  if {[string match *first_stage* $last]} {
    lappend synchronizer_ends "chain $index on $last"
  }
}
result [expr {![llength $synchronizer_ends]}] \
  "no chain ends on a synchronizer" \
  [expr {[llength $synchronizer_ends] ? [join $synchronizer_ends "; "] : "last flops: none is a synchronizer's first stage"}]

set missing {}
foreach flop $flops {
  if {![dict exists $on_chain $flop]} {
    lappend missing [$flop getName]
  }
}
result [expr {![llength $missing] && [dict size $on_chain] == [llength $flops]}] \
  "every flop on one chain" \
  [format "%d of %d flops%s" [dict size $on_chain] [llength $flops] \
    [expr {[llength $missing] ? ", off every chain: [join [lrange $missing 0 4] {, }]" : ""}]]

# ==============================================================================
# Spare cells
# ==============================================================================

# The spares must hold the plan's mix in every cluster and at every spread
# point, stand near the registers that place their cluster, keep out of the
# macro channels and pin bands, and be held as placed: fixed, inputs on a
# tie cell (a flop's clock, scan enable and scan input on their nets), gate
# outputs open.
set spare_place_tolerance 12.0
set spare_spread_minimum  24

proc spare_mix_counts {mix} {
  global spare_flop_cell
  set counts [dict create]
  foreach {kind count} $mix {
    if {[string match flop:* $kind]} {
      set kind $spare_flop_cell
    }
    dict incr counts $kind $count
  }
  return $counts
}

proc register_name {inst} {
  regsub -all {\[\d+\]} [lindex [split [string map {\\ ""} [$inst getName]] \$] 0] ""
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return "NULL"
}

set spare_groups [dict create]
foreach inst $cells {
  if {[regexp {^spare_(.+)_(\d+_\S+|tie_\d+)$} [$inst getName] -> group]} {
    dict lappend spare_groups $group $inst
  }
}

set spare_faults {}
set spare_count 0
set spare_area 0.0
set spread_points {}
dict for {group insts} $spare_groups {
  set counts [dict create]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    incr spare_count
    set spare_area [expr {$spare_area + [box_area $master]}]
    if {[$master getName] ne $spare_tie_cell} {
      dict incr counts [$master getName]
    }
    lassign [inst_centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]

    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend spare_faults "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set macro_box [$macro getBBox]
      set gap [expr {$spare_macro_gap * [$block getDbUnitsPerMicron]}]
      if {[$box xMax] > [$macro_box xMin] - $gap && [$box xMin] < [$macro_box xMax] + $gap &&
          [$box yMax] > [$macro_box yMin] - $gap && [$box yMin] < [$macro_box yMax] + $gap} {
        lappend spare_faults "[$inst getName] in the channel of [$macro getName]"
      }
    }
    if {[um [expr {$core_uy - [$box yMax]}]] < $spare_edge_gap ||
        [um [expr {[$box yMin] - $core_ly}]] < $spare_edge_gap ||
        [um [expr {[$box xMin] - $core_lx}]] < $spare_edge_gap ||
        [um [expr {$core_ux - [$box xMax]}]] < $spare_edge_gap} {
      lappend spare_faults "[$inst getName] in a pin band"
    }

    foreach pin [$inst getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} continue
      set net [$pin getNet]
      set name [$mterm getName]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[$master getName] eq $spare_tie_cell} {
          if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
            lappend spare_faults "[$inst getName] ties nothing"
          }
        } elseif {[is_flop $master]} {
          if {$net eq "NULL"} {
            lappend spare_faults "[$inst getName]/$name is off the scan chain"
          }
        } elseif {$net ne "NULL"} {
          lappend spare_faults "[$inst getName]/$name drives [$net getName]"
        }
        continue
      }
      if {$net eq "NULL"} {
        lappend spare_faults "[$inst getName]/$name floats"
        continue
      }
      if {[is_flop $master] && $name in {CLK SE SI}} continue
      set driver [net_driver $net]
      if {$driver eq "NULL" || [[$driver getMaster] getName] ne $spare_tie_cell} {
        lappend spare_faults "[$inst getName]/$name is not tied"
      }
    }
  }

  set centre_x [expr {$sum_x / [llength $insts]}]
  set centre_y [expr {$sum_y / [llength $insts]}]
  if {[regexp {^spread_\d+$} $group]} {
    set mix_name spread
    lappend spread_points [list $group $centre_x $centre_y]
  } else {
    set index [lsearch -exact [lmap {name mix patterns} $spare_clusters {set name}] $group]
    if {$index < 0} {
      lappend spare_faults "group $group is not in the plan"
      continue
    }
    lassign [lrange $spare_clusters [expr {3 * $index}] [expr {3 * $index + 2}]] name mix_name patterns
    set reg_x 0.0
    set reg_y 0.0
    set registers 0
    foreach inst $cells {
      if {![is_flop [$inst getMaster]]} continue
      set register [register_name $inst]
      foreach pattern $patterns {
        if {[string match $pattern $register]} {
          lassign [inst_centre $inst] x y
          set reg_x [expr {$reg_x + $x}]
          set reg_y [expr {$reg_y + $y}]
          incr registers
          break
        }
      }
    }
    if {!$registers} {
      lappend spare_faults "cluster $group: no register matches $patterns"
    } else {
      set distance [expr {hypot($centre_x - $reg_x / $registers, $centre_y - $reg_y / $registers)}]
      if {$distance > $spare_place_tolerance} {
        lappend spare_faults [format "cluster %s stands %.1f um from its registers" $group $distance]
      }
    }
  }
  set expected [spare_mix_counts [dict get $spare_mixes $mix_name]]
  if {[lsort -stride 2 $counts] ne [lsort -stride 2 $expected]} {
    lappend spare_faults "group $group holds [lsort -stride 2 $counts], not the $mix_name mix"
  }
}

foreach {name mix patterns} $spare_clusters {
  if {![dict exists $spare_groups $name]} {
    lappend spare_faults "cluster $name is missing"
  }
}
if {[llength $spread_points] < $spare_spread_minimum} {
  lappend spare_faults "[llength $spread_points] spread points, fewer than $spare_spread_minimum"
}
foreach first $spread_points {
  foreach second $spread_points {
    lassign $first first_name first_x first_y
    lassign $second second_name second_x second_y
    if {$first_name < $second_name && hypot($first_x - $second_x, $first_y - $second_y) < $spare_cluster_gap} {
      lappend spare_faults "spread points $first_name and $second_name are closer than $spare_cluster_gap um"
    }
  }
}

# A change of the reserve's size must fit at every cluster: its loop share at
# each loop and general cluster, its register share at the register cluster.
# Each cell takes the nearest spare of its type and drive, in any flavour,
# not taken before, and must stand within the reach of the cluster's
# registers. Each cluster is tried on the whole free set. The reach is that
# at which the metal-only reserve met the loop at 941.18 ps, whose cells
# stood up to 17.7 um from their ideal places (Plan, Section 17.7).
set loop_share     {XNOR2x2 16 AND4x2 4 AO33x2 1 AOI21x1 1 INVx2 1 INVx1 2}
set register_share {SDFHx1 1 AND2x2 1 AND5x1 2 AND4x1 3 OR4x1 1 AND3x1 1 AO22x1 1 OR2x2 1 INVx1 5}
set change_reach   20.0

proc cell_type {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master ""
}

set free_spares {}
dict for {group insts} $spare_groups {
  foreach inst $insts {
    if {[[$inst getMaster] getName] ne $spare_tie_cell} {
      lappend free_spares [list [cell_type [[$inst getMaster] getName]] {*}[inst_centre $inst]]
    }
  }
}

set change_faults {}
set change_worst 0.0
foreach {name mix_name patterns} $spare_clusters {
  set share [expr {$mix_name eq "registers" ? $register_share : $loop_share}]
  set reg_x 0.0
  set reg_y 0.0
  set registers 0
  foreach inst $cells {
    if {![is_flop [$inst getMaster]]} continue
    set register [register_name $inst]
    foreach pattern $patterns {
      if {[string match $pattern $register]} {
        lassign [inst_centre $inst] x y
        set reg_x [expr {$reg_x + $x}]
        set reg_y [expr {$reg_y + $y}]
        incr registers
        break
      }
    }
  }
  if {!$registers} continue
  set reg_x [expr {$reg_x / $registers}]
  set reg_y [expr {$reg_y / $registers}]
  set pool $free_spares
  set farthest 0.0
  foreach {type count} $share {
    for {set copy 0} {$copy < $count} {incr copy} {
      set best -1
      set best_distance 1e30
      set index 0
      foreach spare $pool {
        lassign $spare spare_type x y
        if {$spare_type eq $type} {
          set distance [expr {abs($x - $reg_x) + abs($y - $reg_y)}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        incr index
      }
      if {$best < 0} {
        lappend change_faults "$name: no $type left"
        continue
      }
      set pool [lreplace $pool $best $best]
      set farthest [expr {max($farthest, $best_distance)}]
    }
  }
  set change_worst [expr {max($change_worst, $farthest)}]
  if {$farthest > $change_reach} {
    lappend change_faults [format "%s: a spare %.1f um from its registers" $name $farthest]
  }
}

result [expr {![llength $change_faults]}] \
  "reserve-sized change at every cluster" \
  [format "farthest spare %.1f um from its cluster's registers, reach %.1f um%s" $change_worst $change_reach \
    [expr {[llength $change_faults] ? ": [join [lrange $change_faults 0 5] {; }]" : ""}]]

result [expr {![llength $spare_faults]}] \
  "spare cells to the plan" \
  [format "%d cells in %d clusters and %d spread points, %.1f um2 (%.2f%% of the core)%s" \
    $spare_count [expr {[dict size $spare_groups] - [llength $spread_points]}] [llength $spread_points] \
    $spare_area [expr {100 * $spare_area / $core_area}] \
    [expr {[llength $spare_faults] ? ": [join [lrange $spare_faults 0 4] {; }]" : ""}]]

# ==============================================================================
# Threshold voltage
# ==============================================================================

set counted 0
set slvt 0
foreach inst $cells {
  if {[is_tap $inst]} continue
  incr counted
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {double($slvt) / max(1, $counted)}]
result [expr {$share <= $target_slvt_share && $slvt_limit <= $target_slvt_share}] \
  "SLVT share at placement <= 25%" \
  [format "%.1f%% (%d of %d cells), settings %.2f" [expr {100 * $share}] $slvt $counted $slvt_limit]

# ==============================================================================
# Verdict
# ==============================================================================

if {$misses} {
  puts "check_layout: $misses targets missed"
  exit 1
}
puts "check_layout: all targets met"
exit 0
