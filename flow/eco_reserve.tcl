# ==============================================================================
# eco_reserve.tcl : replay credit reserve on the routed base
# ==============================================================================

source flow/corners.tcl

# The reserve starts from the routed base and writes to build/eco/flow. A
# trial of a second change starts from the routed ECO (ECO_START_DB, with
# its register map in ECO_START_MAP), writes to ECO_OUT_DIR, and names its
# side, CTRL bit, name prefix and register in ECO_SIDE, ECO_BIT, ECO_PREFIX
# and ECO_REGISTER (flow/eco_reserve_patch.tcl).
set base_db $build_dir/11_finish.odb
if {[info exists ::env(ECO_START_DB)]} {
  set base_db $::env(ECO_START_DB)
}
open_corner_stage $base_db 1

set build_dir build/eco/flow
if {[info exists ::env(ECO_OUT_DIR)]} {
  set build_dir $::env(ECO_OUT_DIR)
}
file mkdir $build_dir

foreach {setting variable} {eco_side ECO_SIDE eco_bit ECO_BIT eco_prefix ECO_PREFIX eco_register ECO_REGISTER} {
  if {[info exists ::env($variable)]} {
    set $setting $::env($variable)
  }
}

set block [ord::get_db_block]
set db    [ord::get_db]

# ==============================================================================
# Edit
# ==============================================================================

# The router follows every change from here, so only the changed nets are
# routed again.
global_route -start_incremental

set eco_layout 1
source flow/eco_reserve_patch.tcl

# ==============================================================================
# Spares
# ==============================================================================

# Each new cell becomes the free spare of its type and drive, in any
# threshold flavour, nearest the mean place of the base cells on its nets,
# or of the new cells mapped before it. It is taken from the cluster that
# the edit names for it while that cluster has one, so that the loop's cells
# stay on the loop cluster's SLVT spares. Nothing is added, moved or
# resized.
proc cell_type {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master ""
}

proc spare_target {connections mapped} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach {pin net} $connections {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[string match spare_* [$inst getName]] && [spare_is_free $inst] && $inst ni $mapped} continue
      lassign [inst_centre $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set free_spares [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![is_flop $inst] && [spare_is_free $inst]} {
    dict lappend free_spares [cell_type [[$inst getMaster] getName]] $inst
  }
}

set mapped [list $reserve_spare]
set spare_map {}
set pending $new_cells
while {[llength $pending]} {
  set waiting {}
  foreach cell $pending {
    lassign $cell name master connections home
    set target [spare_target $connections $mapped]
    if {$target eq ""} {
      lappend waiting $cell
      continue
    }
    lassign $target x y
    set type [cell_type $master]
    set candidates [expr {[dict exists $free_spares $type] ? [dict get $free_spares $type] : {}}]
    set at_home [lsearch -all -inline -glob [lmap inst $candidates {$inst getName}] spare_${home}_*]
    set best "NULL"
    set best_distance 1e30
    foreach inst $candidates {
      if {[llength $at_home] && [$inst getName] ni $at_home} continue
      lassign [inst_centre $inst] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "no free spare $type for $name"
    }
    dict set free_spares $type [lsearch -all -inline -not -exact [dict get $free_spares $type] $best]
    foreach {pin net} $connections {
      connect_spare $best $pin $net
    }
    lappend mapped $best
    lappend spare_map [list $name $master [$best getName] [[$best getMaster] getName] \
      [microns $best_distance] {*}[lmap value [inst_centre $best] {microns $value}]]
  }
  if {[llength $waiting] == [llength $pending]} {
    error "new cells without a placed neighbour: [lmap cell $waiting {lindex $cell 0}]"
  }
  set pending $waiting
}

set file [open $build_dir/eco_spares.csv w]
puts $file "function,cell,spare,spare_cell,distance_um,x_um,y_um"
puts $file [format "%s,%s,%s,%s,0.0,%.3f,%.3f" [lindex [split $eco_register \$] 0] SDFHx1_ASAP7_75t_R \
  [$reserve_spare getName] [[$reserve_spare getMaster] getName] \
  {*}[lmap value [inst_centre $reserve_spare] {microns $value}]]
foreach entry $spare_map {
  puts $file [format "%s,%s,%s,%s,%.1f,%.3f,%.3f" {*}$entry]
}
close $file
puts "spares used: [expr {[llength $spare_map] + 1}]"

# The spare flop keeps its name in the layout. The equivalence proof reads
# it under the register's RTL name, which this map gives.
set file [open $build_dir/eco_registers.map w]
if {[info exists ::env(ECO_START_MAP)]} {
  set start_map [open $::env(ECO_START_MAP)]
  puts -nonewline $file [read $start_map]
  close $start_map
}
puts $file [list [$reserve_spare getName] $eco_register]
close $file

# A spare tie net left without a load goes with its tie cell's output.
foreach net $touched_nets {
  if {[string match spare_*_tie_*_net [$net getName]] && [llength [$net getITerms]] == 1} {
    puts "tie net [$net getName] now drives nothing"
  }
}

# ==============================================================================
# Route
# ==============================================================================

# Every net whose pins changed loses its wires and is routed again, on the
# signal layers only. The fillers and every instance stay where they are.
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route -output_drc $build_dir/eco.drc.rpt -verbose 1

# ==============================================================================
# Clock wires as in the base
# ==============================================================================

# The router may reshape the wires and patches of a clock net beside the
# change's wires, which no rule asked for in the one case seen (run 26). Each
# clock net whose wires differ from the start layout's gets them back, and
# the DRC check that follows must find nothing.
write_def $build_dir/eco_routed.def
puts [exec python3 flow/eco_clock_wires.py [file rootname $base_db].def $build_dir/eco_routed.def \
  $build_dir/eco_clock_wires.txt]

set file [open $build_dir/eco_clock_wires.txt]
set restore [read $file]
close $file
set scale [expr {[$block getDbUnitsPerMicron] / [lindex $restore 1]}]
set tech [$db getTech]
foreach {name wiring} [lrange $restore 2 end] {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $wiring {
    lassign $path layer x y kind
    set values [lrange $path 4 end]
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint [expr {$x * $scale}] [expr {$y * $scale}]
    switch $kind {
      point { $encoder addPoint {*}[lmap value $values { expr {$value * $scale} }] }
      rect  { $encoder addRect {*}[lmap value $values { expr {$value * $scale} }] }
      via {
        set via [$tech findVia $values]
        if {$via eq "NULL"} { error "$name: via $values is not in the technology" }
        $encoder addTechVia $via
      }
    }
  }
  $encoder end
}

drt::check_drc -output_file $build_dir/eco.drc_restored.rpt
set file [open $build_dir/eco.drc_restored.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "DRC markers with the clock wires restored: $markers"
if {$markers} {
  error "the restored clock wires break the rules ($build_dir/eco.drc_restored.rpt)"
}

global_connect
check_placement -verbose

# ==============================================================================
# Checks and views
# ==============================================================================

set opens [check_wiring]
set antennas [check_antennas -report_file $build_dir/eco.antenna.rpt]
puts "wiring faults: $opens, antenna violations: $antennas"

write_db      $build_dir/eco.odb
write_def     $build_dir/eco.def
write_verilog -remove_cells $fill_cells $build_dir/eco.v

# The fillers leave this session only, so that the cell counts match the
# base's.
remove_fillers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_port_register_skew $build_dir/eco.ports.rpt $port_skew_limits
report_corner_stage eco
