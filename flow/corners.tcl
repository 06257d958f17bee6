# ==============================================================================
# corners.tcl : two-corner kit, stage opening and reports from the tree on
# ==============================================================================

source flow/common.tcl

# Tool settings that the layout stages need, where the make include names a
# file of them; without one every hook does nothing.
proc layout_hook {step} {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# ==============================================================================
# Kit at the slow and fast corners
# ==============================================================================

# The macros have one typical view, which serves both corners.
proc read_kit_corners {} {
  global tech_lef cell_lefs macro_lefs macro_libs layout_flavours layout_dont_use corners
  define_corners {*}$corners
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner $layout_flavours] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $layout_dont_use
}

# Reads a stage's database at both corners, with its constraints and wire
# values. Behind the clock tree the port budgets count from the registers'
# mean clock arrival.
proc open_corner_stage {database {tree_built 0}} {
  global platform_dir signal_layers clock_layers clock_rc_layer
  read_kit_corners
  read_db $database
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_rc_layer
  set_routing_layers -signal $signal_layers -clock $clock_layers
  layout_hook open

  # The fast libraries' notes on a few XOR arcs come with the first timing
  # update, which must not fall into the constraints' clean read.
  with_output_to_variable notes { report_worst_slack -max }

  set ::clock_tree_built $tree_built
  read_constraints
  quiet_scan_enable_arcs
}

# scan_en is held in both modes, functional and shift, and changes only
# between them. The flow leaves it free for the hold repair of shift paths,
# so its arcs through the scan_out gates are taken out of the flow's timing;
# sign-off holds scan_en by case analysis and sees no such path.
proc quiet_scan_enable_arcs {} {
  set gates [get_cells -quiet scan_out_gate_*]
  if {[llength $gates]} {
    set_disable_timing -from B -to Y $gates
  }
}

# ==============================================================================
# Hold repair
# ==============================================================================

# The kit's delay cells give two to three times a buffer's delay for their
# area, but the dont-use list bars them with the other xp cells, so they are
# freed for hold repair alone. The repair may also size a logic or repair
# cell down to a delay cell, which then drives the cell's whole net: one such
# buffer drove 60 um from a scan input with a 288 ps slew and cost the grade
# 15 ps of setup at sign-off (run 26). Such a cell gets its own cell back,
# and a second repair, which may not touch it, mends the hold that it leaves.
# Hold buffers may change to delay cells.
proc repair_hold {margin} {
  global hold_cells
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }

  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin

  set restored {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    set master [$inst getMaster]
    set before [dict get $masters $name]
    if {[$master getName] in $hold_cells && [$before getName] ni $hold_cells && ![string match hold* $name]} {
      $inst swapMaster $before
      lappend restored $name
    }
  }
  puts "cells sized down to delay cells and restored: [llength $restored]"
  if {[llength $restored]} {
    set_dont_touch $restored
    repair_timing -hold -hold_margin $margin
    unset_dont_touch $restored
  }
  set_dont_use $hold_cells
}

# ==============================================================================
# Reports
# ==============================================================================

# Worst setup and hold slack and setup TNS at each corner, beside the stage summary.
proc report_corner_stage {stage} {
  global build_dir corners
  report_stage $stage
  set file [open $build_dir/$stage.summary a]
  foreach corner $corners {
    set setup [worst_slack_at $corner max]
    set hold  [worst_slack_at $corner min]
    set tns   [total_negative_slack_at $corner]
    puts $file [format "%-10s setup %8.1f  tns %10.1f  hold %8.1f" $corner $setup $tns $hold]
    puts [format "%-10s setup %8.1f  tns %10.1f  hold %8.1f" $corner $setup $tns $hold]
  }
  close $file
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
      -digits 1 > $build_dir/$stage.setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
      -digits 1 > $build_dir/$stage.hold_$corner.rpt
  }
}

proc worst_slack_at {corner side} {
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $corner -group_path_count 1 -format slack_only -digits 2
  }
  set worst 1e30
  foreach {- value} [regexp -all -inline -line {^\s*\S.*\S\s+(-?[0-9.]+)\s*$} $text] {
    set worst [expr {min($worst, $value)}]
  }
  return $worst
}

proc total_negative_slack_at {corner} {
  with_output_to_variable text {
    report_checks -path_delay max -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0 -format end -digits 2
  }
  set total 0.0
  foreach {- value} [regexp -all -inline -line {(-[0-9.]+)\s*\(VIOLATED\)\s*$} $text] {
    set total [expr {$total + $value}]
  }
  return $total
}

# ==============================================================================
# Clock arrival at port registers
# ==============================================================================

# Latency of a register clock pin at one corner, midway between early and late.
proc clock_pin_latency {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Mean latency of a clock's registers at one corner, macros left out
proc mean_clock_latency {clock corner} {
  set block [ord::get_db_block]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_property [get_property $pin instance] full_name]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set time [clock_pin_latency $pin $clock $corner]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  expr {$total / max(1, $count)}
}

# Registers that a port reaches through logic alone, forward from inputs and
# backward from outputs.
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$port getName] in {clk_core clk_cfg clk_sb}} continue
    set input [expr {[$port getIoType] eq "INPUT"}]
    set seen [dict create]
    set pending [list $net]
    while {[llength $pending]} {
      set next {}
      foreach net $pending {
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach pin [$net getITerms] {
          set inst [$pin getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          if {$input && ![$pin isInputSignal]} continue
          if {!$input && ![$pin isOutputSignal]} continue
          if {[string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} {
            if {[string match SDFH* [$master getName]]} {
              dict set found [$inst getName] 1
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
              set next_net [$other getNet]
              if {$next_net ne "NULL" && [$next_net getSigType] ni {POWER GROUND}} {
                lappend next $next_net
              }
            }
          }
        }
      }
      set pending $next
    }
  }
  dict keys $found
}

# Offset of each clock's port registers from the mean arrival of all its
# registers, at each corner, against a limit in time units.
proc report_port_register_skew {file limits} {
  global corners
  set port_flops [port_registers]
  set out [open $file w]
  puts $out [format "%-9s %-4s %6s %9s %9s %9s %9s %7s" clock corner flops mean early_off late_off worst limit]
  dict for {clock limit} $limits {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    foreach corner $corners {
      set latency [dict create]
      foreach pin $pins {
        set inst [[ord::get_db_block] findInst [get_property [get_property $pin instance] full_name]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set time [clock_pin_latency $pin $clock $corner]
        if {$time ne ""} {
          dict set latency [$inst getName] $time
        }
      }
      set count [dict size $latency]
      if {!$count} continue
      set mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / $count}]
      set low 0.0
      set high 0.0
      set worst_flop ""
      foreach flop $port_flops {
        if {![dict exists $latency $flop]} continue
        set offset [expr {[dict get $latency $flop] - $mean}]
        if {$offset < $low} { set low $offset }
        if {$offset > $high} { set high $offset }
        if {abs($offset) >= max(-$low, $high)} { set worst_flop $flop }
      }
      set worst [expr {max(-$low, $high)}]
      puts $out [format "%-9s %-4s %6d %9.1f %9.1f %9.1f %9.1f %7.1f %-6s %s" $clock $corner $count $mean \
        $low $high $worst $limit [expr {$worst > $limit ? "MISSED" : ""}] $worst_flop]
    }
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}
