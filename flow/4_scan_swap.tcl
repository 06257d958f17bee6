# ==============================================================================
# 4_scan_swap.tcl : plain flip-flops replaced by scan flip-flops
# ==============================================================================

source flow/common.tcl

read_kit
read_db $build_dir/3_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en"
}

# ==============================================================================
# Swap
# ==============================================================================

# The scan twin has two more pins (SE, SI), so each flop is rebuilt under its
# own name with CLK, D and QN on the same nets, and SE on scan_en. SI takes the
# flop's own QN until the chains are stitched, so that no data pin is untimed.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(SL|L|R)$} [$master getName] -> kind flavour]} continue
  if {![dict exists $scan_flop_map $kind]} {
    error "[$inst getName]: $kind has no scan twin in scan_flop_map"
  }
  set twin [$db findMaster [dict get $scan_flop_map $kind]_ASAP7_75t_$flavour]

  set name  [$inst getName]
  set nets  [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
    [$flop findITerm QN] connect [dict get $nets QN]
  }
  [$flop findITerm SI] connect [dict get $nets QN]
  dict incr swapped [$twin getName]
}

# Any flop left without a scan twin stops the flow here.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF|^DHL|^DLL} $master]} {
    error "[$inst getName] ($master) is not a scan flop"
  }
}

dict for {master count} $swapped {
  puts [format "scan swap: %6d %s" $count $master]
}

global_connect
write_db $build_dir/4_scan_swap.odb
