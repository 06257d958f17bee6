# ==============================================================================
# spare_list.tcl : spare cells of a routed level, for the hand-off
# ==============================================================================

source flow/settings.tcl

# The ECO revision names its own DEF and views folder.
set def_file   $build_dir/11_finish.def
set table_file $build_dir/views/spares.csv
if {[info exists ::env(VIEW_DEF)]} {
  set def_file   $::env(VIEW_DEF)
  set table_file $::env(VIEW_DIR)/spares.csv
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc driver_pin {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return "NULL"
}

# ==============================================================================
# Clock and chain of a spare flop
# ==============================================================================

# The clock port behind the leaf net, through the tree's buffers
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set pin [driver_pin $net]
    if {$pin eq "NULL"} break
    set input [[$pin getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "no clock port behind [$net getName]"
}

# The scan output that the flop's QN reaches, and the flops after it there.
# From each QN the chain is searched breadth-first through repair buffers and
# inverters, and the AND gate ahead of each scan_out buffer, to the next SI
# pin or a scan output; a functional load that is none of these ends that
# branch.
proc next_in_chain {net} {
  set pending [list $net]
  for {set depth 0} {$depth < 8 && [llength $pending]} {incr depth} {
    set next {}
    foreach item $pending {
      foreach port [$item getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          return [list port [$port getName]]
        }
      }
      foreach pin [$item getITerms] {
        if {![$pin isInputSignal]} continue
        set load [$pin getInst]
        if {[[$pin getMTerm] getName] eq "SI"} {
          return [list flop $load]
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$load getMaster] getName]] ||
            ([string match scan_out_gate_* [$load getName]] && [[$pin getMTerm] getName] eq "A")} {
          lappend next [[driver_pin_of $load] getNet]
        }
      }
    }
    set pending $next
  }
  return {}
}

proc chain_end {inst} {
  set after 0
  for {set step 0} {$step < 100000} {incr step} {
    set found [next_in_chain [[$inst findITerm QN] getNet]]
    lassign $found kind item
    if {$kind eq "port"} {
      return [list $item $after]
    }
    if {$kind ne "flop"} break
    set inst $item
    incr after
  }
  error "the chain from [$inst getName] reaches no scan output"
}

proc driver_pin_of {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  error "[$inst getName] drives nothing"
}

# ==============================================================================
# Table
# ==============================================================================

# A spare is in use once one of its inputs leaves the tie cells; the
# function is then named by the net that it drives.
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(.+)_(\d+_\S+|tie_\d+)$} $name -> group]} continue
  set master [[$inst getMaster] getName]
  if {$master eq $spare_tie_cell} continue
  set box [$inst getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]

  set clock ""
  set leaf ""
  set chain ""
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    set leaf [[$clock_pin getNet] getName]
    set clock [clock_port [$clock_pin getNet]]
    lassign [chain_end $inst] scan_out after
    set chain "$scan_out, $after flops after"
  }

  set use free
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    if {[$mterm getName] in {CLK SE SI}} continue
    set net [$pin getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_pin $net]}]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $spare_tie_cell} {
      set output [driver_pin_of $inst]
      set use [expr {[$output getNet] eq "NULL" ? "wired" : [[$output getNet] getName]}]
      break
    }
  }
  lappend rows [list $name $master $group $x $y $clock $leaf $chain $use]
}

file mkdir [file dirname $table_file]
set file [open $table_file w]
puts $file "# spare cells of $def_file"
puts $file "instance,cell,group,x_um,y_um,clock,leaf_net,chain,use"
foreach row [lsort -index 0 $rows] {
  lassign $row name master group x y clock leaf chain use
  puts $file [format "%s,%s,%s,%.3f,%.3f,%s,%s,\"%s\",%s" $name $master $group $x $y $clock $leaf $chain $use]
}
close $file
puts "spare list: [llength $rows] spares in $table_file"
