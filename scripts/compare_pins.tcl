# Pin comparison of the base top layout with the narrow revision's or a speed grade's, from the
# DIEAREA and PINS sections of their DEFs
#   tclsh scripts/compare_pins.tcl BASE.def NARROW.def
#   tclsh scripts/compare_pins.tcl -same_outline BASE.def GRADE.def

# The narrow revision must keep the west and south pins and the clock corner where the base has
# them, and the east pins in their order and spacing on the moved edge. Supply pins cover the grid,
# which changes with the width, so only their names and directions are compared. A speed grade
# (-same_outline) drops into the base revision's slot: no edge of its die may move, and every signal
# pin on every edge keeps its layer, shape and placement.
set failures 0

proc fail {message} {
  puts "compare_pins: FAIL $message"
  incr ::failures
}

proc finish {} {
  if {$::failures > 0} {
    puts "compare_pins: FAIL"
    exit 1
  }
  puts "compare_pins: PASS"
  exit 0
}

set same_outline 0
set other_label narrow
if {[lindex $argv 0] eq "-same_outline"} {
  set same_outline 1
  set other_label grade
  set argv [lrange $argv 1 end]
}
if {[llength $argv] != 2} {
  fail "usage: tclsh scripts/compare_pins.tcl \[-same_outline\] BASE.def OTHER.def"
  finish
}
lassign $argv base_def narrow_def

# One shape placed by its pin's origin and orientation, as x0 y0 x1 y1
proc place_shape {orient x y rect} {
  lassign $rect x0 y0 x1 y1
  switch -- $orient {
    N  {set box [list $x0 $y0 $x1 $y1]}
    S  {set box [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]]}
    W  {set box [list [expr {-$y1}] $x0 [expr {-$y0}] $x1]}
    E  {set box [list $y0 [expr {-$x1}] $y1 [expr {-$x0}]]}
    FN {set box [list [expr {-$x1}] $y0 [expr {-$x0}] $y1]}
    FS {set box [list $x0 [expr {-$y1}] $x1 [expr {-$y0}]]}
    FW {set box [list $y0 $x0 $y1 $x1]}
    FE {set box [list [expr {-$y1}] [expr {-$x1}] [expr {-$y0}] [expr {-$x0}]]}
    default {return -code error "orientation $orient"}
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
}

# One point ( x y ) at index, or an error
proc read_point {tokens index} {
  lassign [lrange $tokens $index [expr {$index + 3}]] open x y close
  if {$open ne "(" || $close ne ")" || ![string is integer -strict $x] || ![string is integer -strict $y]} {
    return -code error "point at [lrange $tokens $index [expr {$index + 3}]]"
  }
  return [list $x $y]
}

# One pin statement, from its tokens, to a dict
# Every port holds its raw shapes, its placement and the placed shapes. Any keyword that is not
# read here makes the statement unparsed, so that nothing in it goes unchecked.
proc parse_pin {tokens} {
  if {[lindex $tokens 0] ne "-" || [llength $tokens] < 3 || [lindex $tokens end] ne ";"} {
    return -code error "no pin statement"
  }
  set pin [dict create name [lindex $tokens 1] direction "" use SIGNAL special 0 ports {}]
  set ports {}
  set port {}
  set index 2
  set last [expr {[llength $tokens] - 1}]
  while {$index < $last} {
    if {[lindex $tokens $index] ne "+"} {
      return -code error "token [lindex $tokens $index]"
    }
    set keyword [lindex $tokens [expr {$index + 1}]]
    incr index 2
    switch -- $keyword {
      NET {
        incr index
      }
      SPECIAL {
        dict set pin special 1
      }
      DIRECTION {
        dict set pin direction [lindex $tokens $index]
        incr index
      }
      USE {
        dict set pin use [lindex $tokens $index]
        incr index
      }
      PORT {
        if {$port ne ""} {
          lappend ports $port
        }
        set port [dict create shapes {} status "" point {} orient ""]
      }
      LAYER {
        if {$port eq ""} {
          set port [dict create shapes {} status "" point {} orient ""]
        }
        set layer [lindex $tokens $index]
        incr index
        while {[lindex $tokens $index] in {MASK SPACING DESIGNRULEWIDTH}} {
          incr index 2
        }
        lassign [read_point $tokens $index] x0 y0
        lassign [read_point $tokens [expr {$index + 4}]] x1 y1
        incr index 8
        set rect [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        dict lappend port shapes [list $layer $rect]
      }
      PLACED -
      FIXED -
      COVER {
        if {$port eq ""} {
          set port [dict create shapes {} status "" point {} orient ""]
        }
        dict set port status $keyword
        dict set port point [read_point $tokens $index]
        dict set port orient [lindex $tokens [expr {$index + 4}]]
        incr index 5
      }
      default {
        return -code error "keyword $keyword"
      }
    }
  }
  if {$index != $last} {
    return -code error "statement ends inside a keyword"
  }
  if {$port ne ""} {
    lappend ports $port
  }
  if {[llength $ports] == 0} {
    return -code error "no port"
  }

  set placed_ports {}
  foreach port $ports {
    if {[dict get $port status] eq ""} {
      return -code error "a port without placement"
    }
    if {[llength [dict get $port shapes]] == 0} {
      return -code error "a port without shapes"
    }
    lassign [dict get $port point] x y
    set placed {}
    foreach shape [dict get $port shapes] {
      lassign $shape layer rect
      lappend placed [list $layer [place_shape [dict get $port orient] $x $y $rect]]
    }
    dict set port placed $placed
    lappend placed_ports $port
  }
  dict set pin ports $placed_ports
  return $pin
}

# DIEAREA and PINS of one DEF
# The file is read line by line up to END PINS, because the routed DEF runs to about 100 MB.
proc read_def {label path} {
  set design [dict create path $path units "" die {} declared -1 pins {} uncompared {}]
  if {![file readable $path]} {
    fail "$label DEF $path is missing"
    return $design
  }
  set channel [open $path r]
  set in_pins 0
  set ended 0
  set statement {}
  set count 0
  while {[gets $channel line] >= 0} {
    set trimmed [string trim $line]
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
      continue
    }
    if {!$in_pins} {
      if {[string match "UNITS *" $line]} {
        if {![regexp {^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units]} {
          fail "$label: unparsed line $trimmed"
        } else {
          dict set design units $units
        }
      } elseif {[string match "DIEAREA *" $line]} {
        if {![regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line \
                -> x0 y0 x1 y1]} {
          fail "$label: DIEAREA is not a rectangle of two points: $trimmed"
        } else {
          dict set design die [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
            [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        }
      } elseif {[string match "PINS *" $line]} {
        if {![regexp {^PINS\s+(\d+)\s*;} $line -> declared]} {
          fail "$label: unparsed line $trimmed"
        } else {
          dict set design declared $declared
        }
        set in_pins 1
      }
      continue
    }

    if {$statement eq "" && [regexp {^END\s+PINS$} $trimmed]} {
      set ended 1
      break
    }
    if {$statement eq "" && [string index $trimmed 0] ne "-"} {
      fail "$label: unparsed line in PINS: $trimmed"
      continue
    }
    lappend statement {*}[regexp -all -inline {\S+} $trimmed]
    if {[lindex $statement end] ne ";"} {
      continue
    }

    incr count
    set name [lindex $statement 1]
    if {[catch {parse_pin $statement} pin]} {
      fail "$label: unparsed pin statement for $name ($pin)"
      dict lappend design uncompared $name
    } elseif {[dict exists $design pins $name]} {
      fail "$label: pin $name appears twice"
    } else {
      dict set design pins $name $pin
    }
    set statement {}
  }
  close $channel

  if {[dict get $design units] eq ""} {
    fail "$label: no UNITS line in $path"
  }
  if {[dict get $design die] eq ""} {
    fail "$label: no DIEAREA in $path"
  }
  if {!$in_pins} {
    fail "$label: no PINS section in $path"
  } elseif {!$ended} {
    fail "$label: PINS section of $path has no END PINS"
  } elseif {$count != [dict get $design declared]} {
    fail "$label: PINS declares [dict get $design declared] pins, $count statements found"
  }
  return $design
}

set base [read_def base $base_def]
set narrow [read_def narrow $narrow_def]
if {$failures > 0} {
  finish
}

# Outlines
# Only the east edge may move, and with -same_outline none.
set units [dict get $base units]
if {[dict get $narrow units] != $units} {
  fail "database units differ: base $units, narrow [dict get $narrow units] per micron"
  finish
}
lassign [dict get $base die] base_x0 base_y0 base_x1 base_y1
lassign [dict get $narrow die] die_x0 die_y0 die_x1 die_y1
set fixed_edges [list west $base_x0 $die_x0 south $base_y0 $die_y0 north $base_y1 $die_y1]
if {$same_outline} {
  lappend fixed_edges east $base_x1 $die_x1
}
foreach {edge base_value narrow_value} $fixed_edges {
  if {$base_value != $narrow_value} {
    fail "the $edge edge of the die moved from $base_value to $narrow_value"
  }
}

proc microns {value} {
  format %.3f [expr {double($value) / $::units}]
}

# Pin shapes in microns, for messages
proc describe {pin} {
  set text {}
  foreach port [dict get $pin ports] {
    foreach shape [dict get $port placed] {
      lassign $shape layer rect
      lappend text "$layer ([join [lmap value $rect {microns $value}]])"
    }
    lappend text [dict get $port status] [dict get $port orient]
  }
  return [join $text]
}

# Edge of each signal pin
# A pin belongs to the edge that the bounding box of its shapes touches, on its own die.
proc pin_edge {pin die} {
  lassign $die x0 y0 x1 y1
  set boxes [concat {*}[lmap port [dict get $pin ports] {lmap shape [dict get $port placed] {lindex $shape 1}}]]
  set left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set edges {}
  if {$left <= $x0} {lappend edges west}
  if {$bottom <= $y0} {lappend edges south}
  if {$right >= $x1} {lappend edges east}
  if {$top >= $y1} {lappend edges north}
  return $edges
}

set edge_names {west south east north}
set edges [dict create]
set side [dict create base {} narrow {}]
set supply_names {}
foreach label {base narrow} {
  set design [set $label]
  foreach edge $edge_names {
    dict set edges $label $edge {}
  }
  foreach {name pin} [dict get $design pins] {
    if {[dict get $pin special] || [dict get $pin use] in {POWER GROUND}} {
      if {$label eq "base"} {
        lappend supply_names $name
      }
      continue
    }
    set touched [pin_edge $pin [dict get $design die]]
    if {[llength $touched] != 1} {
      set where [expr {[llength $touched] == 0 ? "no edge" : "the [join $touched { and }] edges"}]
      fail "$label: pin $name touches $where: [describe $pin]"
      dict lappend design uncompared $name
      continue
    }
    dict set side $label $name [lindex $touched 0]
    dict set edges $label [lindex $touched 0] [concat [dict get $edges $label [lindex $touched 0]] [list $name]]
  }
  set $label $design
}

# Pin names and directions
# A pin that could not be read or placed on one edge is already reported and is not compared.
set skipped [concat [dict get $base uncompared] [dict get $narrow uncompared]]
set results [dict create]
foreach {name pin} [dict get $base pins] {
  if {$name in $skipped} {
    continue
  }
  set row supply
  if {[dict exists $side base $name]} {
    set row [dict get $side base $name]
  }
  if {![dict exists $narrow pins $name]} {
    fail "pin $name of base is missing from $other_label"
    dict set results $row fail
    continue
  }
  set direction [dict get $pin direction]
  set narrow_direction [dict get $narrow pins $name direction]
  if {$direction ne $narrow_direction} {
    fail "pin $name changed direction from $direction to $narrow_direction"
    dict set results $row fail
  }
}
foreach name [dict keys [dict get $narrow pins]] {
  if {$name ni $skipped && ![dict exists $base pins $name]} {
    fail "pin $name of $other_label is not in base"
    if {![dict exists $side narrow $name]} {
      dict set results supply fail
    }
  }
}
foreach name $supply_names {
  if {[dict exists $narrow pins $name] && [dict exists $side narrow $name]} {
    fail "supply pin $name of base is a signal pin in $other_label"
    dict set results supply fail
  }
}

# Same pins on each edge
foreach edge $edge_names {
  set base_set [lsort [dict get $edges base $edge]]
  set narrow_set [lsort [dict get $edges narrow $edge]]
  set only_base [lmap name $base_set {if {$name in $narrow_set} continue; set name}]
  set only_narrow [lmap name $narrow_set {if {$name in $base_set} continue; set name}]
  if {[llength $only_base] > 0} {
    fail "$edge edge: [join $only_base {, }] in base only"
    dict set results $edge fail
  }
  if {[llength $only_narrow] > 0} {
    fail "$edge edge: [join $only_narrow {, }] in $other_label only"
    dict set results $edge fail
  }
}
foreach edge {west south east} {
  if {[llength [dict get $edges base $edge]] == 0} {
    fail "$edge edge: no pins in base, so there is nothing to compare"
    dict set results $edge fail
  }
}

# Kept pins
# Layer, shapes, origin and orientation must match exactly. The placement status is not part of
# the position, so a change of it is only noted.
proc same_position {base_pin narrow_pin} {
  set keep [list shapes point orient]
  set base_ports [lmap port [dict get $base_pin ports] {dict filter $port key {*}$keep}]
  set narrow_ports [lmap port [dict get $narrow_pin ports] {dict filter $port key {*}$keep}]
  return [expr {$base_ports eq $narrow_ports}]
}

set kept_edges [expr {$same_outline ? {west south east north} : {west south}}]
foreach edge $kept_edges {
  foreach name [dict get $edges base $edge] {
    if {$name eq "clk" || ![dict exists $side narrow $name] || [dict get $side narrow $name] ne $edge} {
      continue
    }
    set base_pin [dict get $base pins $name]
    set narrow_pin [dict get $narrow pins $name]
    if {![same_position $base_pin $narrow_pin]} {
      fail "$edge pin $name moved: base [describe $base_pin], $other_label [describe $narrow_pin]"
      dict set results $edge fail
    } elseif {[describe $base_pin] ne [describe $narrow_pin]} {
      puts "compare_pins: note $name is [describe $base_pin] in base and [describe $narrow_pin] in $other_label"
    }
  }
}

if {![dict exists $base pins clk] || ![dict exists $narrow pins clk] || "clk" in $skipped} {
  fail "clock pin clk is missing or was not compared"
  dict set results clock fail
} else {
  set base_pin [dict get $base pins clk]
  set narrow_pin [dict get $narrow pins clk]
  if {![same_position $base_pin $narrow_pin]} {
    fail "clock pin clk moved: base [describe $base_pin], $other_label [describe $narrow_pin]"
    dict set results clock fail
  } elseif {[describe $base_pin] ne [describe $narrow_pin]} {
    puts "compare_pins: note clk is [describe $base_pin] in base and [describe $narrow_pin] in $other_label"
  }
}

# East pins
# Shapes are compared relative to each die's east edge. Order and spacing are taken along the edge
# from the south, by the lower edge of each pin's shapes.
proc east_shapes {pin east} {
  set shapes {}
  foreach port [dict get $pin ports] {
    foreach shape [dict get $port placed] {
      lassign $shape layer rect
      lassign $rect x0 y0 x1 y1
      lappend shapes [list $layer [expr {$x0 - $east}] [expr {$x1 - $east}] [expr {$y1 - $y0}]]
    }
  }
  return $shapes
}

proc east_order {design names} {
  set entries {}
  foreach name $names {
    set bottoms {}
    foreach port [dict get $design pins $name ports] {
      foreach shape [dict get $port placed] {
        lappend bottoms [lindex $shape 1 1]
      }
    }
    lappend entries [list $name [tcl::mathfunc::min {*}$bottoms]]
  }
  return [lsort -integer -index 1 $entries]
}

set common_east [lmap name [dict get $edges base east] {
  if {![dict exists $side narrow $name] || [dict get $side narrow $name] ne "east"} continue
  set name
}]
foreach name $common_east {
  set base_shapes [east_shapes [dict get $base pins $name] $base_x1]
  set narrow_shapes [east_shapes [dict get $narrow pins $name] $die_x1]
  if {$base_shapes ne $narrow_shapes} {
    fail "east pin $name changed its layer, size or place on the edge: base [describe [dict get $base pins $name]],\
      narrow [describe [dict get $narrow pins $name]]"
    dict set results east fail
  }
}

set base_order [east_order $base $common_east]
set narrow_order [east_order $narrow $common_east]
set base_names [lmap entry $base_order {lindex $entry 0}]
set narrow_names [lmap entry $narrow_order {lindex $entry 0}]
if {$base_names ne $narrow_names} {
  for {set index 0} {$index < [llength $base_names]} {incr index} {
    if {[lindex $base_names $index] ne [lindex $narrow_names $index]} {
      break
    }
  }
  fail "east pins changed order: pin [expr {$index + 1}] from the south is [lindex $base_names $index] in base\
    and [lindex $narrow_names $index] in $other_label"
  dict set results east fail
} else {
  for {set index 1} {$index < [llength $base_order]} {incr index} {
    set previous [expr {$index - 1}]
    set base_step [expr {[lindex $base_order $index 1] - [lindex $base_order $previous 1]}]
    set narrow_step [expr {[lindex $narrow_order $index 1] - [lindex $narrow_order $previous 1]}]
    if {$base_step != $narrow_step} {
      fail "east pins [lindex $base_names $previous] and [lindex $base_names $index] are [microns $narrow_step] um\
        apart in $other_label, [microns $base_step] um in base"
      dict set results east fail
    }
  }
}

# Summary
puts [format "compare_pins: base %s, %s x %s um" $base_def [microns [expr {$base_x1 - $base_x0}]] \
  [microns [expr {$base_y1 - $base_y0}]]]
puts [format "compare_pins: %s %s, %s x %s um" $other_label $narrow_def [microns [expr {$die_x1 - $die_x0}]] \
  [microns [expr {$die_y1 - $die_y0}]]]
set checked [dict create \
  west "same layer, shape and placement" \
  south "same layer, shape and placement" \
  east [expr {$same_outline ? "same layer, shape and placement" : "same shape on the edge, order and spacing"}] \
  north [expr {$same_outline ? "same layer, shape and placement" : "same names"}] \
  clock "same layer, shape and placement" \
  supply "same names and direction"]
puts [format "%-8s %5s  %-44s %s" edge pins checked result]
foreach row {west south east north clock supply} {
  switch -- $row {
    clock {set count [expr {[dict exists $base pins clk] ? 1 : 0}]}
    supply {set count [llength $supply_names]}
    default {set count [llength [dict get $edges base $row]]}
  }
  set result [expr {[dict exists $results $row] ? "FAIL" : "pass"}]
  puts [format "%-8s %5d  %-44s %s" $row $count [dict get $checked $row] $result]
}
finish
