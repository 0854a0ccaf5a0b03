# Copies a flat netlist with the named output ports taken off its module header; their nets stay as wires
#   tclsh tools/equiv/drop_ports.tcl IN.v OUT.v PORT..

lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# module header
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> list_range]} {
  error "drop_ports: no module header in $source"
}
set names [regexp -all -inline {[^\s,]+} [string range $text {*}$list_range]]
foreach port $ports {
  if {$port ni $names} {
    error "drop_ports: $source has no port $port"
  }
}
set kept [lmap name $names {expr {$name in $ports ? [continue] : $name}}]
set text [string replace $text {*}$list_range [join $kept ", "]]

# declarations
foreach port $ports {
  set pattern "(\\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?$port\\s*;)"
  if {![regsub $pattern $text {\1wire\2} text]} {
    error "drop_ports: no output declaration of $port in $source"
  }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
