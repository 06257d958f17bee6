# ==============================================================================
# eco_reserve.tcl : replay credit reserve on the routed base
# ==============================================================================

source flow/corners.tcl

set base_db $build_dir/11_finish.odb
open_corner_stage $base_db 1

set build_dir build/eco/flow
file mkdir $build_dir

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
# Placement
# ==============================================================================

# Each new cell starts at the mean position of the base cells on its nets,
# or of the new cells placed before it, and only new cells move in the
# legalisation. The fillers are taken out for it and put back afterwards.
proc start_position {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$net getName] eq [$::scan_enable getName]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {$other_inst in $::new_insts && $other_inst ni $placed} continue
      lassign [$other_inst getLocation] x y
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

set placed {}
set pending $new_insts
while {[llength $pending]} {
  set waiting {}
  foreach inst $pending {
    set position [start_position $inst $placed]
    if {$position eq ""} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$position
    $inst setPlacementStatus PLACED
    lappend placed $inst
  }
  if {[llength $waiting] == [llength $pending]} {
    error "new cells without a placed neighbour: [lmap inst $waiting {$inst getName}]"
  }
  set pending $waiting
}

remove_fillers

set macro_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_places [list [$inst getName] [$inst getLocation] [$inst getOrient]]
  }
}

set held {}
foreach inst [$block getInsts] {
  if {$inst in $new_insts || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus FIRM
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach entry $macro_places {
  lassign $entry name location orient
  set inst [$block findInst $name]
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    error "macro $name moved"
  }
}

# ==============================================================================
# Route
# ==============================================================================

# Every net whose pins changed loses its wires and is routed again.
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route -output_drc $build_dir/eco.drc.rpt -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

# ==============================================================================
# Checks and views
# ==============================================================================

set opens [check_wiring]
set antennas [check_antennas -report_file $build_dir/eco.antenna.rpt]
puts "wiring faults: $opens, antenna violations: $antennas"

# The stitch report of the base, with the clk_cfg chain one flop longer, for
# the scan shift check of the ECO netlist.
set in [open build/flow/6_scan_stitch.log]
set out [open $build_dir/eco_chains.log w]
set lengthened 0
foreach line [split [read $in] \n] {
  if {[regexp {^(chain\s+\d+\s+clk_cfg\s+)(\d+)( flops.*)$} $line -> head length tail]} {
    set line "$head[expr {$length + 1}]$tail"
    incr lengthened
  }
  puts $out $line
}
close $in
close $out
if {$lengthened != 1} {
  error "the base has $lengthened clk_cfg chains, where one was expected"
}

write_db      $build_dir/eco.odb
write_def     $build_dir/eco.def
write_verilog -remove_cells $fill_cells $build_dir/eco.v

# The fillers leave this session only, so that the cell counts match the
# base's.
remove_fillers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_port_register_skew $build_dir/eco.ports.rpt $port_skew_limits
report_corner_stage eco
