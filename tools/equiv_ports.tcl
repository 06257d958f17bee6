# ==============================================================================
# equiv_ports.tcl : output ports taken off a netlist copy
# ==============================================================================

# tclsh tools/equiv_ports.tcl NETLIST COPY PORT..
lassign $argv source copy
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

# Module header of the top, up to its closing parenthesis
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text header list]} {
  puts stderr "equiv_ports: no module header in $source"
  exit 1
}
lassign $list first last
set names [lmap name [split [string range $text $first $last] ,] {string trim $name}]

foreach port $ports {
  set index [lsearch -exact $names $port]
  if {$index < 0} {
    puts stderr "equiv_ports: $source has no port $port"
    exit 1
  }
  set names [lreplace $names $index $index]
}
set text [string replace $text $first $last [join $names ",\n    "]]

# Each port's declaration becomes a wire that nothing reads
foreach port $ports {
  set pattern "\n(\\s*)output(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+[string map {[ \\[ ] \\] . \\.} $port]\\s*;"
  if {![regsub $pattern $text "\n\\1wire\\2 $port;" text]} {
    puts stderr "equiv_ports: $source declares no output $port"
    exit 1
  }
}

set file [open $copy w]
puts -nonewline $file $text
close $file
