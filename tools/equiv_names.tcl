# ==============================================================================
# equiv_names.tcl : instances renamed in a netlist copy for the proof
# ==============================================================================

# tclsh tools/equiv_names.tcl MAP NETLIST
# Each line of MAP holds an instance name and the name it takes. Every
# instance must be found exactly once.
lassign $argv map_file netlist

set file [open $map_file]
set pairs [split [string trim [read $file]] \n]
close $file

set file [open $netlist]
set text [read $file]
close $file

foreach pair $pairs {
  lassign $pair from to
  set pattern "(\\s)[string map {. \\. $ \\$ [ \\[ ] \\]} $from](\\s+\\()"
  set count [regsub -all $pattern $text "\\1\\\\$to \\2" text]
  if {$count != 1} {
    puts stderr "equiv_names: $from found $count times in $netlist"
    exit 1
  }
}

set file [open $netlist w]
puts -nonewline $file $text
close $file
