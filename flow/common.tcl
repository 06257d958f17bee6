# ==============================================================================
# common.tcl : kit, design and report procedures of the layout stages
# ==============================================================================

source flow/settings.tcl

# ==============================================================================
# Kit and design
# ==============================================================================

proc read_kit {} {
  global tech_lef cell_lefs macro_lefs macro_libs layout_flavours layout_dont_use platform_dir
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [cell_libs SS $layout_flavours] $macro_libs] {
    read_liberty $lib
  }
  set_dont_use $layout_dont_use
}

# The constraints must read without a warning, because a name that matches
# nothing leaves its ports or paths unconstrained.
# The hand-off views take func.sdc alone, without the flow's additions.
proc read_constraints {{with_flow 1}} {
  set files constraints/func.sdc
  if {$with_flow} {
    lappend files constraints/flow.sdc
  }
  foreach sdc $files {
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    if {[regexp {WARNING|ERROR} $messages]} {
      error "$sdc does not read cleanly"
    }
  }
}

# Reads a stage's database with its kit, constraints and wire values.
proc open_stage {database} {
  global platform_dir signal_layers clock_layers
  read_kit
  read_db $database
  read_constraints
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ==============================================================================
# Queries
# ==============================================================================

# Instances whose names match a pattern; an empty match stops the stage.
proc insts_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance matches $pattern"
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc master_area {inst} {
  set master [$inst getMaster]
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# ==============================================================================
# Reports
# ==============================================================================

# Worst setup and hold paths, slack totals and the flavour mix, for the run records.
proc report_stage {stage} {
  global build_dir slvt_limit
  set prefix $build_dir/$stage

  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt

  # unconstrained endpoints, missing port delays, unclocked registers, loops
  with_output_to_variable gaps { check_setup -verbose }
  if {$gaps ne ""} {
    puts $gaps
    error "$stage: the constraints leave gaps"
  }

  set counts [dict create cells 0 area 0.0 SLVT 0 LVT 0 RVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} continue
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + [master_area $inst]}]
    regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour
    dict incr counts [dict get {SL SLVT L LVT R RVT} $flavour]
  }

  set slvt_share [expr {double([dict get $counts SLVT]) / max(1, [dict get $counts cells])}]

  set file [open $prefix.summary w]
  puts $file [format "stage      %s" $stage]
  puts $file [format "wns_ps     %.1f" [sta::worst_slack -max]]
  puts $file [format "tns_ps     %.1f" [sta::total_negative_slack -max]]
  puts $file [format "hold_ps    %.1f" [sta::worst_slack -min]]
  puts $file [format "cells      %d" [dict get $counts cells]]
  puts $file [format "area_um2   %.1f" [dict get $counts area]]
  puts $file [format "slvt_share %.3f" $slvt_share]
  puts $file [format "lvt_cells  %d" [dict get $counts LVT]]
  puts $file [format "rvt_cells  %d" [dict get $counts RVT]]
  close $file

  set file [open $prefix.summary]
  puts [read $file]
  close $file

  # SLVT is kept for repair and bounded by the chiplet's leakage budget.
  if {$slvt_share > $slvt_limit} {
    error [format "SLVT is %.1f%% of the cells, over the limit of %.0f%%" \
      [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
  }
}

# Nets that cross each replay macro column east-west, which only M6 can carry,
# against the column's M6 tracks, and the same nets' M6 guides after routing.
proc report_macro_column_routes {file} {
  global replay_master
  set block [ord::get_db_block]
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set pitch [$m6 getPitch]
  set out [open $file w]
  puts $out [format "%-36s %8s %8s %8s %8s" column crossing guided tracks share]
  foreach inst [lsort -command compare_names [insts_matching "*"]] {
    if {[[$inst getMaster] getName] ne $replay_master} continue
    set box [$inst getBBox]
    set west [$box xMin]
    set east [$box xMax]
    set crossing 0
    set guided 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set low  1e12
      set high -1e12
      foreach pin [$net getITerms] {
        if {[[$pin getInst] getPlacementStatus] eq "NONE"} continue
        set x [lindex [centre_xy [$pin getInst]] 0]
        set low  [expr {min($low, $x)}]
        set high [expr {max($high, $x)}]
      }
      foreach port [$net getBTerms] {
        set x [[$port getBBox] xMin]
        set low  [expr {min($low, $x)}]
        set high [expr {max($high, $x)}]
      }
      if {$low < $west && $high > $east} {
        incr crossing
        foreach guide [$net getGuides] {
          set shape [$guide getBox]
          if {[$guide getLayer] eq $m6 && [$shape xMin] < $east && [$shape xMax] > $west} {
            incr guided
            break
          }
        }
      }
    }
    set tracks [expr {[$box getDY] / $pitch}]
    puts $out [format "%-36s %8d %8d %8d %7.0f%%" [$inst getName] $crossing $guided $tracks \
      [expr {100.0 * $crossing / $tracks}]]
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}

proc centre_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
