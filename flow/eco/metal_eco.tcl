# Metal-only functional ECO of the top on a routed database
# The patch of scripts/eco_patch.py is mapped onto the nearest free spare cells. The edited nets
# are routed in a scratch design that holds only them, with every other wire near them turned into
# an obstruction, so that the router cannot move any wire that the change does not need. Their
# wiring is then spliced into the full design. Each step runs in a session of its own (ECO_STEP).

set script [file normalize [info script]]
set ::settings_only 1
source [file dirname $script]/../gjk_top/setup.tcl

set start_dir $::env(ECO_START)
set patch_file $build_dir/eco_patch.tcl
set touched_file $build_dir/eco_touched.txt
set window_margin 12.0
set eco_top_layer M3
if {[info exists ::env(ECO_TOP_LAYER)]} {
  set eco_top_layer $::env(ECO_TOP_LAYER)
}

# Each round routes the scratch design, splices the result into the full design and checks that
# against the rules. Violations left name the nets beside them, which the next round may route anew,
# and the taps of branches, which it moves.
set route_rounds 4
if {![info exists ::env(ECO_STEP)]} {
  set ::env(ECO_STEP) edit
  exec [info nameofexecutable] -exit -no_init $script >@ stdout 2>@ stderr
  for {set round 1} {$round <= $route_rounds} {incr round} {
    set ::env(ECO_ROUND) $round
    set ::env(ECO_STEP) route
    exec [info nameofexecutable] -exit -no_init $script >@ stdout 2>@ stderr
    exec python3 $flow_dir/eco/splice_nets.py $build_dir/eco_edit.def $build_dir/eco_scratch.def \
      $build_dir/eco_routed.txt $build_dir/eco_taps.txt $build_dir/eco_spliced.def >@ stdout 2>@ stderr
    set ::env(ECO_STEP) load
    exec [info nameofexecutable] -exit -no_init $script >@ stdout 2>@ stderr
    if {[file exists $build_dir/eco_route_clean]} {
      break
    }
  }
  if {![file exists $build_dir/eco_route_clean]} {
    error "metal_eco: violations are left after $route_rounds rounds of routing"
  }
  exit
}
set step $::env(ECO_STEP)

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# routing level of a wire's layer, or of a via's top layer
proc shape_level {block shape} {
  set layer [[$block getTech] findLayer [lindex $shape 0]]
  if {$layer eq "NULL"} {
    set via [[$block getTech] findVia [lindex $shape 0]]
    if {$via eq "NULL"} {
      set via [$block findVia [lindex $shape 0]]
    }
    set layer [$via getTopLayer]
  }
  $layer getRoutingLevel
}

proc read_touched {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

# Edit
# Gates are mapped last to first, so that a gate lies near the register it drives and an inner
# gate near the gates it feeds. Inputs are then wired first to last.
if {$step eq "edit"} {
  read_db $start_dir/5_final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  source $patch_file

  set free {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    if {![regexp {^(NAND2|NOR2|XOR2|XNOR2)x} [[$inst getMaster] getName] -> type]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] eq "NULL"} {
      dict lappend free $type $inst
    }
  }

  set chosen [dict create]
  set anchors [dict create]
  foreach gate [lreverse $eco_gates] {
    lassign $gate id options drives
    set points {}
    if {$drives ne ""} {
      set register [$block findInst $drives]
      if {$register eq "NULL"} {
        error "metal_eco: register $drives is not in the design"
      }
      lappend points [inst_center $register]
    }
    foreach other $eco_gates {
      foreach option [lindex $other 1] {
        foreach operand [lindex $option 1] {
          if {[lindex $operand 0] eq "gate" && [lindex $operand 1] eq $id && [dict exists $chosen [lindex $other 0]]} {
            lappend points [inst_center [lindex [dict get $chosen [lindex $other 0]] 0]]
          }
        }
      }
    }
    if {![llength $points]} {
      error "metal_eco: gate $id drives nothing"
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set anchor [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    set best {}
    foreach option $options {
      set type [lindex $option 0]
      foreach inst [expr {[dict exists $free $type] ? [dict get $free $type] : {}}] {
        set length [distance [inst_center $inst] $anchor]
        if {$best eq "" || $length < [lindex $best 2]} {
          set best [list $inst $option $length]
        }
      }
    }
    if {$best eq ""} {
      error "metal_eco: no free spare cell for gate $id"
    }
    set type [lindex $best 1 0]
    dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] [lindex $best 0]]
    dict set chosen $id $best
    dict set anchors $id $anchor
  }

  # wiring
  # A net that loses a pin, or is new, is routed anew. A net that only gains a pin keeps its wires
  # and gets a branch to the new pin.
  set rerouted {}
  set gaining [dict create]
  set report [open $build_dir/reports/eco_map.rpt w]
  puts $report [format "%-4s %-6s %-22s %-18s %9s  %s" gate type spare "anchor um" "dist um" "inputs -> output"]
  foreach gate $eco_gates {
    lassign $gate id options drives
    lassign [dict get $chosen $id] inst option length
    lassign $option type operands
    set pins [lmap mterm [[$inst getMaster] getMTerms] {
      expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
    }]
    set pins [lsort $pins]
    if {[llength $pins] != [llength $operands]} {
      error "metal_eco: [$inst getName] has pins $pins for [llength $operands] inputs"
    }
    set names {}
    foreach pin $pins operand $operands {
      lassign $operand kind value
      switch $kind {
        net {
          # of equal nets, the one with a pin nearest the spare cell
          set net ""
          set nearest ""
          foreach name $value {
            set candidate [$block findNet $name]
            if {$candidate eq "NULL"} {
              continue
            }
            foreach iterm [$candidate getITerms] {
              set pin_distance [distance [inst_center [$iterm getInst]] [inst_center $inst]]
              if {$nearest eq "" || $pin_distance < $nearest} {
                set nearest $pin_distance
                set net $candidate
              }
            }
          }
          if {$net eq ""} {
            error "metal_eco: none of the nets $value is in the design"
          }
        }
        gate {
          set net [dict get $outputs $value]
        }
        d_of {
          set register [$block findInst $value]
          set net [[$register findITerm D] getNet]
        }
      }
      # The spare cells and their tie nets are dont_touch, which holds them only until this edit.
      set iterm [$inst findITerm $pin]
      set tie [$iterm getNet]
      $inst setDoNotTouch 0
      if {$tie ne "NULL"} {
        lappend rerouted [$tie getName]
        set held [$tie isDoNotTouch]
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch $held
      }
      $iterm connect $net
      dict lappend gaining [$net getName] "[$inst getName]/$pin"
      lappend names "$pin=[$net getName]"
    }
    set output [odb::dbNet_create $block eco_${id}_[string tolower $type]]
    $output setSigType SIGNAL
    [$inst findITerm Y] connect $output
    $inst setDoNotTouch 1
    dict set outputs $id $output
    lappend rerouted [$output getName]
    if {$drives ne ""} {
      set d_pin [[$block findInst $drives] findITerm D]
      lappend rerouted [[$d_pin getNet] getName]
      $d_pin disconnect
      $d_pin connect $output
      lappend names "-> $drives/D"
    }
    set anchor [lmap value [dict get $anchors $id] {format %.1f [expr {double($value) / $dbu}]}]
    puts $report [format "%-4s %-6s %-22s %-18s %9.1f  %s" $id $type [$inst getName] "($anchor)" \
      [expr {double($length) / $dbu}] [join $names " "]]
  }
  close $report
  set channel [open $build_dir/eco_spares_used.txt w]
  dict for {id choice} $chosen {
    puts $channel [[lindex $choice 0] getName]
  }
  close $channel

  # Wires of the nets routed anew must lie within the ECO's layers, so that no other mask changes.
  set rerouted [lsort -unique $rerouted]
  set lines {}
  set layer_limit [[[$block getTech] findLayer $eco_top_layer] getRoutingLevel]
  set shape [odb::dbShape]
  foreach name $rerouted {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $layer_limit} {
          error "metal_eco: net $name, to be routed anew, has wire on [[$shape getTechLayer] getName]"
        }
      }
      odb::dbWire_destroy $wire
    }
    lappend lines "reroute $name"
  }
  dict for {name pins} $gaining {
    if {$name ni $rerouted} {
      if {[llength [[$block findNet $name] getBTerms]]} {
        error "metal_eco: net $name, which gets a branch, has a port"
      }
      lappend lines "branch $name $pins"
    }
  }
  set channel [open $touched_file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts "metal_eco: [llength $eco_gates] spare cells wired, [llength $lines] nets to route"
  file delete $build_dir/eco_route_clean $build_dir/eco_movers.txt
  write_def $build_dir/eco_edit.def
  exit
}

# Route
if {$step eq "route"} {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $build_dir/eco_edit.def
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer_limit [[[$block getTech] findLayer $eco_top_layer] getRoutingLevel]
  set shape [odb::dbShape]
  set rerouted {}
  set branches [dict create]
  set avoid {}
  set lines [read_touched $touched_file]
  if {[file exists $build_dir/eco_movers.txt]} {
    lappend lines {*}[read_touched $build_dir/eco_movers.txt]
  }
  set channel [open $build_dir/eco_routed.txt w]
  foreach line $lines {
    if {[lindex $line 0] ne "avoid"} {
      puts $channel [lrange $line 0 1]
    }
  }
  close $channel
  foreach line $lines {
    switch [lindex $line 0] {
      reroute {
        lappend rerouted [lindex $line 1]
      }
      branch {
        dict set branches [lindex $line 1] [lrange $line 2 end]
      }
      avoid {
        lappend avoid [lrange $line 1 end]
      }
      move {
        # a neighbour of an earlier round's violation, routed anew
        set net [$block findNet [lindex $line 1]]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted [lindex $line 1]
      }
    }
  }
  puts "metal_eco: route round $::env(ECO_ROUND), [llength $rerouted] nets routed anew, [dict size $branches] kept and joined or movable"

  # Branches
  # A net that gets a branch keeps its wires. In the scratch design its metal from M2 up stands as
  # the pin of a port of the net, which the router joins the new pins to, and its old pins are
  # disconnected. The branch's wiring is added to the net's own afterwards.
  proc wire_shapes {net} {
    set shapes {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lsort -unique $shapes
  }
  set boxes {}
  dict for {name pins} $branches {
    foreach pin $pins {
      set box [[$block findInst [lindex [split $pin /] 0]] getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach name $rerouted {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set margin [expr {round($window_margin * $dbu)}]
  set window [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] \
    [expr {$y_max + $margin}]]
  puts "metal_eco: routing window [lmap value $window {expr {double($value) / $dbu}}] um"

  # The tap of a branch is the net's wire on M2 to the ECO's top layer nearest its new pins.
  set tech [$block getTech]
  set taps [dict create]
  dict for {name pins} $branches {
    set net [$block findNet $name]
    set centers [lmap pin $pins {inst_center [$block findInst [lindex [split $pin /] 0]]}]
    set best ""
    foreach item [wire_shapes $net] {
      set layer [$tech findLayer [lindex $item 0]]
      if {$layer eq "NULL" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > $layer_limit} {
        continue
      }
      lassign [lrange $item 1 4] x1 y1 x2 y2
      set spoiled 0
      foreach spot $avoid {
        lassign $spot net a b c d
        if {$net eq $name && $x2 >= $a && $x1 <= $c && $y2 >= $b && $y1 <= $d} {
          set spoiled 1
        }
      }
      if {$spoiled || max($x2 - $x1, $y2 - $y1) < 4 * min($x2 - $x1, $y2 - $y1)} {
        continue
      }
      set point [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
      set length 0
      foreach center $centers {
        incr length [distance $point $center]
      }
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length {*}$item]
      }
    }
    if {$best eq ""} {
      error "metal_eco: net $name has no wire on M2 to $eco_top_layer for a branch"
    }
    dict set taps $name [lrange $best 1 end]
  }
  set channel [open $build_dir/eco_taps.txt w]
  dict for {name tap} $taps {
    puts $channel "$name $tap"
  }
  close $channel
  # Obstructions
  # Every other wire within reach becomes an obstruction and its net is removed, so that its pins
  # stand as obstructions too.
  set obstructions 0
  set removed 0
  set owners {}
  set can_move [dict create]
  proc movable {name} {
    dict exists $::can_move $name
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || $name in $rerouted} {
      continue
    }
    set tap [expr {[dict exists $taps $name] ? [dict get $taps $name] : ""}]
    set wire [$net getWire]
    # A neighbour can move later only if all its pins are on cells and all its wire is on M2 to the
    # ECO's top layer.
    set free_to_move [expr {![llength [$net getBTerms]]}]
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isBlock]} {
        set free_to_move 0
      }
    }
    if {$wire ne "NULL"} {
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        set box [$shape getBox]
        if {$free_to_move && ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $layer_limit} {
          set free_to_move 0
        }
        if {[$box xMax] < [lindex $window 0] || [$box xMin] > [lindex $window 2] ||
            [$box yMax] < [lindex $window 1] || [$box yMin] > [lindex $window 3]} {
          continue
        }
        if {$tap ne "" && ![$shape isVia] && [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax]] eq $tap} {
          continue
        }
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach via_box [$via getBoxes] {
            odb::dbObstruction_create $block [$via_box getTechLayer] [expr {$x + [$via_box xMin]}] \
              [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
            incr obstructions
          }
        } else {
          odb::dbObstruction_create $block [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr obstructions
        }
        lappend owners [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$free_to_move} {
      dict set can_move $name 1
    }
    if {$tap eq ""} {
      odb::dbNet_destroy $net
      incr removed
      continue
    }

    # The tap stands as the pin of a port of the net, and the net's old pins are disconnected.
    set pins [dict get $branches $name]
    foreach iterm [$net getITerms] {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $pins} {
        $iterm disconnect
      }
    }
    odb::dbWire_destroy $wire
    set bterm [odb::dbBTerm_create $net eco_tap_$name]
    $bterm setIoType INPUT
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    # The pin is the tap without its ends, so that a branch that meets it at a corner still overlaps
    # the wire.
    lassign [lrange $tap 1 4] x1 y1 x2 y2
    set width [expr {min($x2 - $x1, $y2 - $y1)}]
    if {$x2 - $x1 > $y2 - $y1} {
      incr x1 $width
      incr x2 -$width
    } else {
      incr y1 $width
      incr y2 -$width
    }
    odb::dbBox_create $bpin [$tech findLayer [lindex $tap 0]] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
  }
  puts "metal_eco: $obstructions obstructions from the wires of $removed other nets"

  set_routing_layers -signal M2-$eco_top_layer
  global_route -verbose
  detailed_route -bottom_routing_layer M2 -top_routing_layer $eco_top_layer \
    -output_drc $build_dir/reports/eco_route_drc.rpt -no_timing -verbose 1
  set faults [check_wiring -verbose]
  puts "metal_eco: wiring faults $faults"

  # No new wire or via may lie above the ECO's top layer.
  set above 0
  foreach name [concat $rerouted [dict keys $branches]] {
    foreach item [wire_shapes [$block findNet $name]] {
      if {[shape_level $block $item] > $layer_limit} {
        puts "metal_eco: net $name has new wire above $eco_top_layer: $item"
        incr above
      }
    }
  }
  if {$above} {
    error "metal_eco: $above new shapes above $eco_top_layer"
  }
  write_def $build_dir/eco_scratch.def
  exit
}

# Load
# The spliced design becomes the database of the ECO; its final stage follows as at any level.
if {$step eq "load"} {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $build_dir/eco_spliced.def
  check_placement -verbose

  write_db $build_dir/4_eco.odb
  write_def $build_dir/4_eco.def

  # rule check of the full design
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer_limit [[[$block getTech] findLayer $eco_top_layer] getRoutingLevel]
  set report $build_dir/reports/eco_check_$::env(ECO_ROUND).rpt
  detailed_route -check_only -output_drc $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set branches {}
  foreach line [read_touched $touched_file] {
    if {[lindex $line 0] eq "branch"} {
      lappend branches [lindex $line 1]
    }
  }
  set movers {}
  set count 0
  set reach [expr {round(0.2 * $dbu)}]
  foreach {all sources x1 y1 x2 y2} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
    incr count
    set box [list [expr {round($x1 * $dbu) - $reach}] [expr {round($y1 * $dbu) - $reach}] \
      [expr {round($x2 * $dbu) + $reach}] [expr {round($y2 * $dbu) + $reach}]]
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      if {$name in $branches} {
        lappend movers [list avoid $name {*}$box]
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
      }
      set free_to_move 1
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock]} {
          set free_to_move 0
        }
      }
      set shape [odb::dbShape]
      set iterator [odb::dbWireShapeItr]
      $iterator begin [$net getWire]
      while {[$iterator next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $layer_limit} {
          set free_to_move 0
        }
      }
      if {$free_to_move} {
        lappend movers [list move $name]
      }
    }
  }
  puts "metal_eco: round $::env(ECO_ROUND) leaves $count violations in the full design"
  if {$count == 0} {
    close [open $build_dir/eco_route_clean w]
  } else {
    set channel [open $build_dir/eco_movers.txt a]
    foreach mover [lsort -unique $movers] {
      puts $channel $mover
    }
    close $channel
  }
  exit
}
error "metal_eco: unknown step $step"
