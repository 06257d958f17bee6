# ==============================================================================
# plant_fault.tcl : one known layout fault on a DEF copy
# ==============================================================================

# FAULT=NAME FAULT_SOURCE=GOOD.def FAULT_DEF=BAD.def \
#   openroad -no_init -no_splash -exit tests/faults/plant_fault.tcl

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FAULT_SOURCE)

set block [ord::get_db_block]
set die   [$block getDieArea]

proc by_name {a b} {
  string compare [$a getName] [$b getName]
}

switch $::env(FAULT) {
  pin_south {
    # An AXI4-Lite input moved from the north edge to the south edge
    set port [$block findBTerm axil_awvalid]
    set pin [lindex [$port getBPins] 0]
    set shape [lindex [$pin getBoxes] 0]
    set layer [$shape getTechLayer]
    set x0 [$shape xMin]
    set x1 [$shape xMax]
    set depth [$shape getDY]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer $x0 [$die yMin] $x1 [expr {[$die yMin] + $depth}]
    $pin setPlacementStatus PLACED
    puts "planted: [$port getName] on the south edge at x [expr {$x0 / 1000.0}] um"
  }

  replay_flip {
    # The inner replay macro of the west band mirrored, pins toward the middle
    set replay {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $replay_master && [string match u_tx_host.* [$inst getName]]} {
        lappend replay $inst
      }
    }
    set inner [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $replay] end]
    set box [$inner getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inner setPlacementStatus PLACED
    $inner setOrient MY
    $inner setLocation $x $y
    $inner setPlacementStatus FIRM
    puts "planted: [$inner getName] mirrored to [$inner getOrient]"
  }

  chain_cut {
    # One flop's scan input opened in mid-chain
    foreach inst [lsort -command by_name [$block getInsts]] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL"} continue
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver $pin
        }
      }
      if {$driver ne "" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        puts "planted: SI of [$inst getName] opened"
        break
      }
    }
  }

  cell_in_halo {
    # A standard cell moved to touch a regfile's east edge
    set regfile ""
    foreach inst [lsort -command by_name [$block getInsts]] {
      if {[[$inst getMaster] getName] eq $regfile_master} {
        set regfile $inst
        break
      }
    }
    foreach inst [lsort -command by_name [$block getInsts]] {
      if {[string match INVx1_* [[$inst getMaster] getName]]} break
    }
    set box [$regfile getBBox]
    set row [expr {round($row_height * [$block getDbUnitsPerMicron])}]
    $inst setLocation [$box xMax] [expr {([$box yMin] / $row + 10) * $row}]
    puts "planted: [$inst getName] beside [$regfile getName]"
  }

  die_wider {
    # The die grown by one placement site on the east edge, as a derived
    # outline would grow with the cell area
    set site [expr {round($site_width * [$block getDbUnitsPerMicron])}]
    set east [expr {[$die xMax] + $site}]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $east [$die yMax]]
    puts "planted: die [expr {$east / 1000.0}] um wide, one site more"
  }

  spare_cluster_missing {
    # The coordinator's spare cluster left out, ties and all
    set removed 0
    foreach inst [lsort -command by_name [$block getInsts]] {
      if {[string match spare_coord_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "planted: $removed cells of the coord spare cluster removed"
  }

  spare_input_floating {
    # One input of a spare gate taken off its tie net
    foreach inst [lsort -command by_name [$block getInsts]] {
      if {[string match spare_arb_opt_*_XNOR2x2 [$inst getName]]} break
    }
    [$inst findITerm B] disconnect
    puts "planted: [$inst getName]/B floating"
  }

  spare_in_pin_band {
    # One spread spare moved into the band along the north edge
    foreach inst [lsort -command by_name [$block getInsts]] {
      if {[string match spare_spread_*_NAND2x2 [$inst getName]]} break
    }
    set row [expr {round($row_height * [$block getDbUnitsPerMicron])}]
    set top 0
    foreach entry [$block getRows] {
      set top [expr {max($top, [[$entry getBBox] yMax])}]
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$top - 2 * $row}]
    $inst setPlacementStatus FIRM
    puts "planted: [$inst getName] two rows below the core's north edge"
  }

  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_def $::env(FAULT_DEF)
