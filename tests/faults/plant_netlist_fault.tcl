#!/usr/bin/env tclsh
# ==============================================================================
# plant_netlist_fault.tcl : one known scan fault on a netlist copy
# ==============================================================================

# tclsh tests/faults/plant_netlist_fault.tcl FAULT NETLIST FAULT_NETLIST

lassign $argv fault source target

set handle [open $source]
set statements [split [read $handle] ";"]
close $handle

# The scan flop first in name order takes the fault, so that every run of
# the same netlist plants it on the same flop.
set chosen ""
set index 0
foreach statement $statements {
  if {[regexp {^\s*(SDFH[A-Za-z0-9_]*)\s+\\?(\S+)\s*\(} $statement -> master name]} {
    if {$chosen eq "" || [string compare $name [lindex $chosen 1]] < 0} {
      set chosen [list $index $name]
    }
  }
  incr index
}
if {$chosen eq ""} {
  error "no scan flop in $source"
}
lassign $chosen index name
set statement [lindex $statements $index]

proc connection {statement pin} {
  if {![regexp -indices [format {\.%s\(\s*([^)]*?)\s*\)} $pin] $statement whole net]} {
    error "no pin $pin in: $statement"
  }
  list $whole [string range $statement {*}$net]
}

switch $fault {
  si_own_qn {
    # Its scan input taken off the chain and put on its own QN, as before
    # stitching
    set own_output [lindex [connection $statement QN] 1]
    set range [lindex [connection $statement SI] 0]
    set statement [string replace $statement {*}$range ".SI($own_output )"]
    set note "SI of $name on its own QN"
  }
  se_tied_low {
    # Its scan enable tied low, so that it captures its data input in shift
    set range [lindex [connection $statement SE] 0]
    set statement [string replace $statement {*}$range ".SE(1'b0)"]
    set note "SE of $name tied low"
  }
  default {
    error "unknown fault $fault"
  }
}

lset statements $index $statement
set handle [open $target w]
puts -nonewline $handle [join $statements ";"]
close $handle
puts "planted: $note"
