# Writes a copy of a layout DEF with every cell of spare groups 10 to 19 moved onto group 0, which
# leaves a band of the core out of reach. The spare check must fail on it.
# Usage: tclsh tests/cases/move_spare_group.tcl LEVEL.def BAD.def

lassign $argv source target
set input [open $source r]
set text [read $input]
close $input

set pattern {(\n\s*- spare_(\d+)_\S+ \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))}
set places [dict create]
foreach {whole head group x y tail} [regexp -all -inline $pattern $text] {
  set group [scan $group %d]
  if {![dict exists $places $group]} {
    dict set places $group [list $x $y]
  }
}
for {set group 0} {$group < 20} {incr group} {
  if {![dict exists $places $group]} {
    puts stderr "move_spare_group: no spare group $group in $source"
    exit 1
  }
}
lassign [dict get $places 0] to_x to_y

set result ""
set start 0
foreach {whole head group x y tail} [regexp -all -inline -indices $pattern $text] {
  set group [scan [string range $text {*}$group] %d]
  if {$group < 10 || $group > 19} {
    continue
  }
  lassign [dict get $places $group] from_x from_y
  set new_x [expr {[string range $text {*}$x] + $to_x - $from_x}]
  set new_y [expr {[string range $text {*}$y] + $to_y - $from_y}]
  append result [string range $text $start [expr {[lindex $x 0] - 1}]] "$new_x $new_y"
  set start [expr {[lindex $y 1] + 1}]
}
append result [string range $text $start end]

set output [open $target w]
puts -nonewline $output $result
close $output
