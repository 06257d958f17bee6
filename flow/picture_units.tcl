# ==============================================================================
# picture_units.tcl : units and macros of the finished layout
# ==============================================================================

source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/11_finish.def

set block [ord::get_db_block]

# ==============================================================================
# Units
# ==============================================================================

# Synthesis names only registers and macros by their unit, so each gate takes
# the unit of a register it feeds, as in the floorplan. Gates that feed no
# register (output logic, output port buffers) then take the unit of their
# driver. Clock nets are followed neither way, so the clock tree keeps a class
# of its own. The three reset synchronizers share one colour. Spare cells and
# their tie cells form a class of their own, which is not followed.
set unit [dict create]
set pending {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict set unit $inst spares
  } elseif {[regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> name]} {
    regsub {^u_reset_.*} $name u_reset_* name
    dict set unit $inst $name
    lappend pending $inst
  }
}

proc followed {pin} {
  set net [$pin getNet]
  expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL"}
}

# fan-in of registers and macros
while {[llength $pending]} {
  set next {}
  foreach inst $pending {
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || ![followed $pin]} continue
      foreach source [[$pin getNet] getITerms] {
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

# fan-out of everything assigned so far
set pending [dict keys $unit]
while {[llength $pending]} {
  set next {}
  foreach inst $pending {
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal] || ![followed $pin]} continue
      foreach sink [[$pin getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        set load [$sink getInst]
        if {[dict exists $unit $load]} continue
        dict set unit $load [dict get $unit $inst]
        lappend next $load
      }
    }
  }
  set pending $next
}

# ==============================================================================
# Colours
# ==============================================================================

# Every unit in the layout must have a colour, so that a new one is not drawn
# silently in the grey of the clock tree.
set colours {
  u_rx_host     #4363d8
  u_tx_host     #f58231
  u_rxbuf_o2h   #3cb44b
  u_xfer_o2h    #911eb4
  u_limit_o2h   #ffe119
  u_sb_host     #42d4f4
  u_rx_opt      #469990
  u_tx_opt      #fabed4
  u_rxbuf_h2o   #800000
  u_xfer_h2o    #000075
  u_limit_h2o   #bfef45
  u_sb_opt      #f032e6
  u_coord       #e6194b
  u_regs        #9a6324
  u_reset_*     #000000
  spares        #00c8c8
}
set other_colour  #a9a9a9
set other_label   "clock tree, taps and tie-offs"

foreach name [lsort -unique [dict values $unit]] {
  if {![dict exists $colours $name]} {
    error "unit $name has no colour"
  }
}

# ==============================================================================
# Cells by class
# ==============================================================================

set boxes [dict create]
set counts [dict create]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} continue
  set name [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "other"}]
  dict lappend boxes $name [$inst getBBox]
  dict incr counts $name
}

puts [format "%-14s %8s" class cells]
foreach name [concat [dict keys $colours] other] {
  puts [format "%-14s %8d" $name [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]]
}

# ==============================================================================
# Drawing
# ==============================================================================

# The layout is drawn as ImageMagick vector commands, one rectangle a cell,
# because the viewer's highlight has too few colours for the units.
set width      1600
set margin     12
set die        [$block getDieArea]
set scale      [expr {($width - 2.0 * $margin) / [$die dx]}]
set die_pixels [expr {round([$die dy] * $scale)}]

set legend_top    [expr {$margin + $die_pixels + 14}]
set legend_row    30
set legend_column 264
set legend_span   6
set entries       [expr {[dict size $colours] + 1}]
set legend_rows [expr {($entries + $legend_span - 1) / $legend_span}]
set height [expr {$legend_top + $legend_row * ($legend_rows + 1) + $margin}]

proc px {x} {
  global margin scale
  format %.2f [expr {$margin + $x * $scale}]
}
proc py {y} {
  global margin scale die
  format %.2f [expr {$margin + ([$die yMax] - $y) * $scale}]
}
proc rectangle {box} {
  format "rectangle %s %s %s %s" [px [$box xMin]] [py [$box yMax]] [px [$box xMax]] [py [$box yMin]]
}

set out [open $build_dir/units.mvg w]
puts $out "viewbox 0 0 $width $height"
puts $out "fill white"
puts $out "rectangle 0 0 $width $height"

# die and core
puts $out "fill #ececec"
puts $out "stroke black"
puts $out "stroke-width 2"
puts $out [rectangle $die]
puts $out "push graphic-context"
puts $out "fill white"
puts $out "stroke #555555"
puts $out "stroke-width 1"
puts $out "stroke-dasharray 6 4"
puts $out [rectangle [$block getCoreArea]]
puts $out "pop graphic-context"
puts $out "stroke none"

# Cells have hard edges: blended edges would crowd the small units out of
# the 64 colours the picture is cut down to.
puts $out "stroke-antialias 0"
foreach name [concat other [dict keys $colours]] {
  if {![dict exists $boxes $name]} continue
  puts $out "fill [expr {$name eq "other" ? $other_colour : [dict get $colours $name]}]"
  foreach box [dict get $boxes $name] {
    puts $out [rectangle $box]
  }
}

# Macros carry their unit and part (u_tx_host replay lo), turned to run
# along their height.
puts $out "font DejaVu-Sans-Bold"
puts $out "font-size 15"
puts $out "text-anchor middle"
foreach inst $macros {
  set box [$inst getBBox]
  puts $out "fill #f6f6f6"
  puts $out "stroke #222222"
  puts $out "stroke-width 1.5"
  puts $out [rectangle $box]
  puts $out "stroke none"
  puts $out "fill black"

  lassign [split [regsub {\.u_macro$} [$inst getName] ""] .] owner part
  set part [string map {_ " "} [regsub {^u_} $part ""]]
  set part [regsub {([a-z])([0-9]+)$} $part {\1 \2}]
  set x [expr {([px [$box xMin]] + [px [$box xMax]]) / 2}]
  set y [expr {([py [$box yMin]] + [py [$box yMax]]) / 2}]
  puts $out "push graphic-context"
  puts $out "translate $x $y"
  puts $out "rotate -90"
  puts $out "text 0 -3 '$owner'"
  puts $out "text 0 14 '$part'"
  puts $out "pop graphic-context"
}

# legend
puts $out "font DejaVu-Sans"
puts $out "font-size 16"
puts $out "text-anchor start"
set index 0
foreach {name colour} [concat $colours [list $other_label $other_colour]] {
  set x [expr {$margin + ($index % $legend_span) * $legend_column}]
  set y [expr {$legend_top + ($index / $legend_span) * $legend_row}]
  puts $out "fill $colour"
  puts $out "rectangle $x $y [expr {$x + 22}] [expr {$y + 18}]"
  puts $out "fill black"
  puts $out "text [expr {$x + 30}] [expr {$y + 15}] '$name'"
  incr index
}

puts $out "text-anchor end"
puts $out [format "text %d %d 'die %.2f x %.2f µm, core dashed'" [expr {$width - $margin}] \
  [expr {$legend_top + $legend_rows * $legend_row + 15}] [microns [$die dx]] [microns [$die dy]]]
close $out
