# ==============================================================================
# census.tcl : cells of one stage, and hold buffers by the endpoint they delay
# ==============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(CENSUS_DB)

set file [open $::env(CENSUS_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP CORE_SPACER}} continue
  puts $file "[$inst getName] [$master getName]"
}
close $file

proc is_buffer {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return $pin }
  }
  return "NULL"
}

# Pins and ports at the end of a chain of buffers and inverters
proc chain_ends {net} {
  set ends {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} { lappend ends [list port [$port getName]] }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      } else {
        lappend ends [list pin $pin]
      }
    }
  }
  return $ends
}

# The first cell or port ahead of a chain of buffers and inverters
proc chain_start {inst} {
  while {1} {
    set net [[lindex [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0] getNet]
    if {$net eq "NULL"} { return [list none ""] }
    foreach port [$net getBTerms] {
      return [list port [$port getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list none ""] }
    set inst [$driver getInst]
    if {![is_buffer $inst]} { return [list cell [[$inst getMaster] getName]] }
  }
}

set file [open $::env(CENSUS_HOLD) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set out "NULL"
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} { set out [$pin getNet] }
  }
  set class functional
  set kinds {}
  foreach end [chain_ends $out] {
    lassign $end kind item
    if {$kind eq "port"} {
      lappend kinds output_port
    } else {
      set master [[$item getInst] getMaster]
      set pin_name [[$item getMTerm] getName]
      if {[$master isBlock]} {
        lappend kinds macro_input
      } elseif {[string match SDFH* [$master getName]] && $pin_name eq "SI"} {
        lappend kinds scan_shift
      } else {
        lappend kinds logic
      }
    }
  }
  lassign [chain_start $inst] start_kind start_name
  if {"macro_input" in $kinds} {
    set class macro_input
  } elseif {$start_kind eq "port" && [regexp {^(host|opt)_rx_} $start_name]} {
    set class link_input
  } elseif {$start_kind eq "port"} {
    set class other_port
  } elseif {"output_port" in $kinds} {
    set class other_port
  } elseif {"scan_shift" in $kinds} {
    set class scan_shift
  }
  puts $file "[$inst getName] [[$inst getMaster] getName] $class $start_kind $start_name"
}
close $file
