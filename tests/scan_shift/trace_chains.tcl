#!/usr/bin/env tclsh
# ==============================================================================
# trace_chains.tcl : scan chain lengths and polarities from a netlist
# ==============================================================================

# tclsh tests/scan_shift/trace_chains.tcl NETLIST STITCH_LOG PLUSARGS

lassign $argv netlist_file stitch_log plusargs_file

set chain_count 12

# ==============================================================================
# Netlist
# ==============================================================================

set handle [open $netlist_file]
set text [read $handle]
close $handle

# Only single-net connections are kept, which leaves out the macros' buses.
set cells [dict create]
set loads [dict create]
set drivers [dict create]
foreach statement [split $text ";"] {
  if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} \
          $statement -> master name body]} continue
  if {$master in {module input output inout wire assign}} continue
  set name [string trimleft $name \\]
  set pins [dict create]
  foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(\s*(\\\S+|[^\s(){},]+)\s*\)} $body] {
    set net [string trimleft $net \\]
    dict set pins $pin $net
    if {$pin in {Y QN GCLK H L CON SN}} {
      dict set drivers $net [list $name $pin]
    } else {
      dict lappend loads $net [list $name $pin]
    }
  }
  dict set cells $name [list $master $pins]
}

proc master_of {name} {
  lindex [dict get $::cells $name] 0
}

proc pin_net {name pin} {
  set pins [lindex [dict get $::cells $name] 1]
  if {[dict exists $pins $pin]} {
    return [dict get $pins $pin]
  }
  return ""
}

# Inversions between the scan_en port and a net, through buffers and
# inverters, or -1 where the net does not come from scan_en.
proc from_scan_enable {net} {
  set inversions 0
  while {$net ne "scan_en"} {
    if {![dict exists $::drivers $net]} {
      return -1
    }
    set cell [lindex [dict get $::drivers $net] 0]
    set master [master_of $cell]
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return -1
    }
    set net [pin_net $cell A]
  }
  expr {$inversions % 2}
}

# ==============================================================================
# Trace
# ==============================================================================

# From one net, every scan input and scan output reached through buffers,
# inverters and the scan-enable gate ahead of scan_out. Each is returned with
# the number of inversions on the way and any gate that takes the inverse of
# scan_en, which would hold the path low in shift mode.
proc scan_targets {start} {
  set found {}
  set pending [list [list $start 0 {}]]
  set seen [dict create $start 1]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversions held
    if {[string match {scan_out\[*\]} $net]} {
      lappend found [list port $net $inversions $held]
      continue
    }
    if {![dict exists $::loads $net]} continue
    foreach load [dict get $::loads $net] {
      lassign $load cell pin
      set master [master_of $cell]
      set next ""
      set invert 0
      set gate {}
      if {[string match SDFH* $master]} {
        if {$pin eq "SI"} {
          lappend found [list flop $cell $inversions $held]
        }
        continue
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        set next [pin_net $cell Y]
      } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "A"} {
        set next [pin_net $cell Y]
        set invert 1
      } elseif {[string match AND2* $master]} {
        set other [pin_net $cell [expr {$pin eq "A" ? "B" : "A"}]]
        switch [from_scan_enable $other] {
          0 { set next [pin_net $cell Y] }
          1 { set next [pin_net $cell Y]; set gate [list $cell] }
        }
      }
      if {$next ne "" && ![dict exists $seen $next]} {
        dict set seen $next 1
        lappend pending [list $next [expr {$inversions + $invert}] [concat $held $gate]]
      }
    }
  }
  return $found
}

set flops [dict create]
dict for {name entry} $cells {
  if {[string match SDFH* [lindex $entry 0]]} {
    dict set flops $name 0
  }
}

set failures 0
set results [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_in\[$chain\]"
  set length 0
  set inversions 0
  set held {}
  set status ""
  while {$status eq ""} {
    set targets [scan_targets $net]
    if {[llength $targets] == 0} {
      set status "stops after $length flops at net $net"
      break
    }
    if {[llength $targets] > 1} {
      set status "forks after $length flops at net $net into [llength $targets] scan inputs"
      break
    }
    lassign [lindex $targets 0] kind target path_inversions path_held
    incr inversions $path_inversions
    lappend held {*}$path_held
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        set status "ends on $target"
      } else {
        set status ok
      }
      break
    }
    if {[dict get $flops $target]} {
      set status "meets $target a second time"
      break
    }
    dict set flops $target 1
    incr length
    incr inversions
    set net [pin_net $target QN]
  }
  dict set results $chain [list $status $length [expr {$inversions % 2}] $held]
}

# ==============================================================================
# Flow's stitch report
# ==============================================================================

set stitched [dict create]
set handle [open $stitch_log]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+) flops} $line -> chain domain length]} {
    dict set stitched $chain $length
  }
}
close $handle

# ==============================================================================
# Results
# ==============================================================================

# A chain that reaches its scan_out is handed to the simulation even when it
# fails here, so that the simulation shows the same fault.
set plusargs {}
puts [format "%-5s  %6s  %6s  %8s  %s" chain traced report polarity result]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [dict get $results $chain] status length inverted held
  set report [expr {[dict exists $stitched $chain] ? [dict get $stitched $chain] : "none"}]
  set polarity [expr {$inverted ? "inverted" : "true"}]
  if {$report ne "none"} {
    lappend plusargs "+stitched_$chain=$report"
  }
  if {$status ne "ok"} {
    puts [format "%-5d  %6s  %6s  %8s  FAIL chain %d %s" $chain - $report - $chain $status]
    incr failures
    continue
  }
  lappend plusargs "+length_$chain=$length" "+inverted_$chain=$inverted"
  if {[llength $held]} {
    set result "FAIL chain $chain is held low in shift mode by [join $held {, }], on the inverse of scan_en"
  } elseif {$length != $report} {
    set result "FAIL chain $chain has $length flops, the stitch report $report"
  } else {
    set result pass
  }
  if {$result ne "pass"} {
    incr failures
  }
  puts [format "%-5d  %6d  %6s  %8s  %s" $chain $length $report $polarity $result]
}

set missed [llength [lmap {name on} $flops { if {$on} continue; set name }]]
puts "scan flops on chains: [expr {[dict size $flops] - $missed}] of [dict size $flops]"
if {$missed} {
  puts "FAIL $missed scan flops on no chain"
  incr failures
}

set handle [open $plusargs_file w]
puts $handle [join $plusargs "\n"]
close $handle

if {$failures} {
  puts "trace: FAIL"
  exit 1
}
puts "trace: PASS"
