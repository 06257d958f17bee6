#!/usr/bin/env tclsh
# ==============================================================================
# plant_rtl_fault.tcl : one known reset fault on an RTL copy
# ==============================================================================

# tclsh tests/faults/plant_rtl_fault.tcl FAULT SOURCES.f FAULT_DIR
# writes the changed file and FAULT_DIR/sources.f, which names it in place of
# the original

lassign $argv fault source_list fault_dir

switch $fault {
  axil_bvalid_reset {
    # The write response valid keeps no reset value.
    set file    rtl/rta_regs.sv
    set removed {axil_bvalid <= 1'b0;}
    set after   {if (rst_cfg) begin}
  }
  default {
    error "unknown fault $fault"
  }
}

set handle [open $file]
set lines [split [read $handle] "\n"]
close $handle

# The first line that matches after the reset branch opens is dropped.
set opened -1
set dropped -1
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [string trim [lindex $lines $index]]
  if {$line eq $after} {
    set opened $index
  } elseif {$opened >= 0 && $line eq $removed} {
    set dropped $index
    break
  }
}
if {$dropped < 0} {
  error "$file: no '$removed' in a reset branch"
}
set lines [lreplace $lines $dropped $dropped]

file mkdir $fault_dir
set copy [file join $fault_dir [file tail $file]]
set handle [open $copy w]
puts -nonewline $handle [join $lines "\n"]
close $handle

set handle [open $source_list]
set sources [split [string trim [read $handle]] "\n"]
close $handle
if {$file ni $sources} {
  error "$file is not in $source_list"
}
set handle [open [file join $fault_dir sources.f] w]
puts $handle [join [lmap path $sources { expr {$path eq $file ? $copy : $path} }] "\n"]
close $handle

puts "planted: '$removed' removed from the reset branch of $file (line [expr {$dropped + 1}])"
