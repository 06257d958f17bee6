# ==============================================================================
# picture_eco.tcl : ECO cells on the routed layout
# ==============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def build/eco/flow/eco.def

set block [ord::get_db_block]

proc box {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# ==============================================================================
# Cells
# ==============================================================================

# used spares
set used [dict create]
set file [open build/eco/flow/eco_spares.csv]
gets $file
while {[gets $file line] >= 0} {
  set name [lindex [split $line ,] 2]
  if {[$block findInst $name] eq "NULL"} {
    error "used spare $name is not in the layout"
  }
  dict set used $name 1
}
close $file

# clusters
set clusters {}
set cluster_used [dict create]
foreach {cluster mix patterns} $spare_clusters {
  lappend clusters $cluster
  dict set cluster_used $cluster 0
}

# Cluster cells are named spare_<cluster>_<n>_<cell>; their tie cells and the
# spread points are in no cluster.
set macro_boxes {}
set base {}
set spares {}
set used_boxes {}
set cluster_boxes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [box [$inst getBBox]]
  if {[$master isBlock]} {
    lappend macro_boxes $box
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  if {![string match spare_* $name]} {
    lappend base $box
    continue
  }
  lappend spares $box
  if {[dict exists $used $name]} {
    lappend used_boxes $box
  }
  if {[regexp {^spare_(.+)_[0-9]+_[^_]+$} $name -> cluster] && $cluster in $clusters} {
    dict lappend cluster_boxes $cluster $box
    if {[dict exists $used $name]} {
      dict incr cluster_used $cluster
    }
  }
}

# cluster outlines
set outlines [dict create]
puts [format "%-10s %6s %6s" cluster cells used]
foreach cluster $clusters {
  if {![dict exists $cluster_boxes $cluster]} {
    error "spare cluster $cluster has no cells in the layout"
  }
  set boxes [dict get $cluster_boxes $cluster]
  dict set outlines $cluster [list \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
  puts [format "%-10s %6d %6d" $cluster [llength $boxes] [dict get $cluster_used $cluster]]
}
puts [format "%-10s %6d %6d" all [llength $spares] [dict size $used]]

# ==============================================================================
# Views
# ==============================================================================

# A view maps a window of the layout, in database units, onto the picture
# with the window's top left corner at left, top.
proc view {left top scale window} {
  dict create left $left top $top scale $scale window $window
}
proc px {view x} {
  expr {[dict get $view left] + ($x - [lindex [dict get $view window] 0]) * [dict get $view scale]}
}
proc py {view y} {
  expr {[dict get $view top] + ([lindex [dict get $view window] 3] - $y) * [dict get $view scale]}
}

# visible part of a box in pixels
proc visible {view box {minimum 0}} {
  lassign $box xmin ymin xmax ymax
  lassign [dict get $view window] left bottom right top
  set xmin [expr {max($xmin, $left)}]
  set ymin [expr {max($ymin, $bottom)}]
  set xmax [expr {min($xmax, $right)}]
  set ymax [expr {min($ymax, $top)}]
  if {$xmin >= $xmax || $ymin >= $ymax} {
    return {}
  }
  set x0 [px $view $xmin]
  set y0 [py $view $ymax]
  set x1 [px $view $xmax]
  set y1 [py $view $ymin]
  set grow_x [expr {max(0.0, ($minimum - ($x1 - $x0)) / 2)}]
  set grow_y [expr {max(0.0, ($minimum - ($y1 - $y0)) / 2)}]
  list [expr {$x0 - $grow_x}] [expr {$y0 - $grow_y}] [expr {$x1 + $grow_x}] [expr {$y1 + $grow_y}]
}
proc rectangle {out view box {minimum 0}} {
  set pixels [visible $view $box $minimum]
  if {[llength $pixels]} {
    puts $out [format "rectangle %.2f %.2f %.2f %.2f" {*}$pixels]
  }
}

# colours
set base_colour         #c9c9c9
set spare_colour        #8fd3e6
set used_colour         #e0001b
set used_edge_colour    #7a0010
set cluster_colour      #1f3f8f
set used_cluster_colour #c0001a

# macros, cells and cluster outlines
proc draw_cells {out view minimum edge} {
  global macro_boxes base spares used_boxes outlines
  global base_colour spare_colour used_colour used_edge_colour cluster_colour
  puts $out "fill #efefef"
  puts $out "stroke #222222"
  puts $out "stroke-width 1.5"
  foreach box $macro_boxes {
    rectangle $out $view $box
  }

  puts $out "stroke-antialias 0"
  puts $out "stroke $edge"
  puts $out "stroke-width 1"
  foreach {colour boxes} [list $base_colour $base $spare_colour $spares] {
    puts $out "fill $colour"
    foreach box $boxes {
      rectangle $out $view $box
    }
  }
  puts $out "fill $used_colour"
  puts $out "stroke $used_edge_colour"
  foreach box $used_boxes {
    rectangle $out $view $box $minimum
  }

  puts $out "stroke-antialias 1"
  puts $out "fill none"
  puts $out "stroke $cluster_colour"
  puts $out "stroke-width 1.5"
  set clearance [expr {3 / [dict get $view scale]}]
  foreach {cluster outline} $outlines {
    lassign $outline xmin ymin xmax ymax
    rectangle $out $view [list [expr {$xmin - $clearance}] [expr {$ymin - $clearance}] \
                               [expr {$xmax + $clearance}] [expr {$ymax + $clearance}]]
  }
  puts $out "stroke none"
}

# ==============================================================================
# Layout
# ==============================================================================

# The clusters are small and close together, so their names stand in a row
# above the die with a line down to each.
set width        1200
set margin       12
set label_height 34
set die          [$block getDieArea]
set scale        [expr {($width - 2.0 * $margin) / [$die dx]}]
set die_top      [expr {$margin + $label_height}]
set die_pixels   [expr {round([$die dy] * $scale)}]
set layout       [view $margin $die_top $scale [box $die]]

# panels of the used clusters
set magnified {}
foreach cluster $clusters {
  if {[dict get $cluster_used $cluster]} {
    lappend magnified $cluster
  }
}
set panel_scale  25.0
set panel_gap    24
set panel_height 240
set panel_top    [expr {$die_top + $die_pixels + 40}]
if {[llength $magnified]} {
  set panel_width [expr {($width - 2 * $margin - ([llength $magnified] - 1) * $panel_gap) / [llength $magnified]}]
  set legend_top  [expr {$panel_top + $panel_height + 16}]
} else {
  set legend_top  [expr {$die_top + $die_pixels + 16}]
}
set height [expr {$legend_top + 20 + $margin}]

set out [open build/eco/flow/eco_cells.mvg w]
fconfigure $out -encoding utf-8
puts $out "viewbox 0 0 $width $height"
puts $out "fill white"
puts $out "rectangle 0 0 $width $height"

# die and core
puts $out "fill #efefef"
puts $out "stroke black"
puts $out "stroke-width 2"
rectangle $out $layout [box $die]
puts $out "push graphic-context"
puts $out "fill white"
puts $out "stroke #666666"
puts $out "stroke-width 1"
puts $out "stroke-dasharray 6 4"
rectangle $out $layout [box [$block getCoreArea]]
puts $out "pop graphic-context"

# cells of the whole die
draw_cells $out $layout 5 none

# macro names
puts $out "font DejaVu-Sans-Bold"
puts $out "font-size 11"
puts $out "text-anchor middle"
puts $out "fill #333333"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [split [regsub {\.u_macro$} [$inst getName] ""] .] owner part
  set part [string map {_ " "} [regsub {^u_} $part ""]]
  set part [regsub {([a-z])([0-9]+)$} $part {\1 \2}]
  lassign [visible $layout [box [$inst getBBox]]] x0 y0 x1 y1
  puts $out "push graphic-context"
  puts $out "translate [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]"
  puts $out "rotate -90"
  puts $out "text 0 -2 '$owner'"
  puts $out "text 0 10 '$part'"
  puts $out "pop graphic-context"
}

# Names in the row start above their cluster and are pushed apart in pairs
# until none overlap. A bold character is taken as 0.64 of the font size.
set font_size  13
set character_width [expr {0.64 * $font_size}]
set spacing    14
set wanted [dict create]
foreach {cluster outline} $outlines {
  lassign [visible $layout $outline] x0 y0 x1 y1
  dict set wanted $cluster [expr {($x0 + $x1) / 2}]
}
set placed [lsort -real -stride 2 -index 1 $wanted]
for {set pass 0} {$pass < 200} {incr pass} {
  set moved 0
  for {set index 2} {$index < [llength $placed]} {incr index 2} {
    lassign [lrange $placed [expr {$index - 2}] [expr {$index + 1}]] left_name left right_name right
    set gap [expr {([string length $left_name] + [string length $right_name]) * $character_width / 2 + $spacing}]
    set overlap [expr {$gap - ($right - $left)}]
    if {$overlap > 0.5} {
      lset placed [expr {$index - 1}] [expr {$left - $overlap / 2}]
      lset placed [expr {$index + 1}] [expr {$right + $overlap / 2}]
      set moved 1
    }
  }
  if {!$moved} break
}

# cluster names
set label_y [expr {$margin + $font_size}]
puts $out "font-size $font_size"
puts $out "stroke-width 1"
foreach {cluster x} $placed {
  set colour [expr {[dict get $cluster_used $cluster] ? $used_cluster_colour : $cluster_colour}]
  lassign [visible $layout [dict get $outlines $cluster]] x0 y0 x1 y1
  puts $out "stroke $colour"
  puts $out [format "line %.2f %.2f %.2f %.2f" $x [expr {$label_y + 4}] [dict get $wanted $cluster] [expr {$y0 - 3}]]
  puts $out "stroke none"
  puts $out "fill $colour"
  puts $out [format "text %.2f %d '%s'" $x $label_y $cluster]
}

# ==============================================================================
# Magnified clusters
# ==============================================================================

set units [$block getDbUnitsPerMicron]
set index 0
foreach cluster $magnified {
  lassign [dict get $outlines $cluster] xmin ymin xmax ymax
  set x [expr {($xmin + $xmax) / 2.0}]
  set y [expr {($ymin + $ymax) / 2.0}]
  set half_width  [expr {$panel_width / $panel_scale * $units / 2}]
  set half_height [expr {$panel_height / $panel_scale * $units / 2}]
  set window [list [expr {$x - $half_width}] [expr {$y - $half_height}] \
                   [expr {$x + $half_width}] [expr {$y + $half_height}]]
  set left  [expr {$margin + $index * ($panel_width + $panel_gap)}]
  set frame [list $left $panel_top [expr {$left + $panel_width}] [expr {$panel_top + $panel_height}]]
  set panel [view $left $panel_top [expr {$panel_scale / $units}] $window]

  # caption
  puts $out "font DejaVu-Sans"
  puts $out "font-size 14"
  puts $out "text-anchor start"
  puts $out "fill $used_cluster_colour"
  puts $out [format "text %d %d 'cluster %s, %d of %d spare cells used (magnified %.1f times)'" \
    $left [expr {$panel_top - 7}] $cluster [dict get $cluster_used $cluster] \
    [llength [dict get $cluster_boxes $cluster]] [expr {$panel_scale / ($scale * $units)}]]

  puts $out "fill white"
  puts $out "rectangle $frame"
  draw_cells $out $panel 0 white

  # cluster names in the panel
  puts $out "font DejaVu-Sans-Bold"
  foreach {name outline} $outlines {
    set pixels [visible $panel $outline]
    if {![llength $pixels]} continue
    lassign $pixels x0 y0 x1 y1
    puts $out "fill [expr {[dict get $cluster_used $name] ? $used_cluster_colour : $cluster_colour}]"
    if {$y0 - 7 >= $panel_top + 16} {
      puts $out [format "text %.2f %.2f '%s'" $x0 [expr {$y0 - 7}] $name]
    } else {
      puts $out [format "text %.2f %.2f '%s'" [expr {$x1 + 6}] [expr {$y0 + 14}] $name]
    }
  }

  # frame
  puts $out "fill none"
  puts $out "stroke black"
  puts $out "stroke-width 1"
  puts $out "rectangle $frame"
  puts $out "stroke none"
  incr index
}

# ==============================================================================
# Legend
# ==============================================================================

puts $out "font DejaVu-Sans"
puts $out "font-size 14"
puts $out "text-anchor start"
set x $margin
foreach {colour edge text} [list \
    $base_colour  none              "standard cells" \
    $spare_colour none              "spare cells" \
    none          $cluster_colour   "spare cluster" \
    $used_colour  $used_edge_colour "spare cells used by the ECO ([dict size $used])"] {
  puts $out "fill $colour"
  puts $out "stroke $edge"
  puts $out "stroke-width 1.5"
  puts $out "rectangle $x $legend_top [expr {$x + 20}] [expr {$legend_top + 16}]"
  puts $out "stroke none"
  puts $out "fill black"
  puts $out "text [expr {$x + 28}] [expr {$legend_top + 13}] '$text'"
  set x [expr {$x + 48 + round(7.6 * [string length $text])}]
}
puts $out "text-anchor end"
puts $out [format "text %d %d 'die %.2f x %.2f µm, core dashed'" [expr {$width - $margin}] \
  [expr {$legend_top + 13}] [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
close $out
