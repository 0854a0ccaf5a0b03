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

if {![info exists ::env(ECO_STEP)]} {
  foreach step {edit route load} {
    set ::env(ECO_STEP) $step
    exec [info nameofexecutable] -exit -no_init $script >@ stdout 2>@ stderr
    if {$step eq "route"} {
      exec python3 $flow_dir/eco/splice_nets.py $build_dir/eco_edit.def $build_dir/eco_scratch.def \
        $touched_file $build_dir/eco_spliced.def >@ stdout 2>@ stderr
    }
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
  foreach line [read_touched $touched_file] {
    if {[lindex $line 0] eq "reroute"} {
      lappend rerouted [lindex $line 1]
    } else {
      dict set branches [lindex $line 1] [lrange $line 2 end]
    }
  }

  # Branches
  # A branch runs from the new pins to the nearest wire of the net on the ECO's layers, which stands
  # as a pin of the net in the scratch design. The net's old pins and other wires become
  # obstructions.
  set boxes {}
  set taps [dict create]
  dict for {name pins} $branches {
    set net [$block findNet $name]
    set centers [lmap pin $pins {inst_center [$block findInst [lindex [split $pin /] 0]]}]
    set best ""
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      set layer [$shape getTechLayer]
      if {[$shape isVia] || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > $layer_limit} {
        continue
      }
      set box [$shape getBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set length 0
      foreach center $centers {
        incr length [distance $point $center]
      }
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$best eq ""} {
      error "metal_eco: net $name has no wire on M2 to $eco_top_layer for a branch"
    }
    dict set taps $name [lrange $best 1 end]
    lappend boxes [lrange $best 2 end]
    foreach pin $pins {
      set box [[$block findInst [lindex [split $pin /] 0]] getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach iterm [$net getITerms] {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $pins} {
        $iterm disconnect
      }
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

  # Obstructions
  # Only the nets routed anew and the branches remain as nets; every other wire within reach
  # becomes an obstruction and its net is removed, so that its pins stand as obstructions too.
  proc touches {box tap} {
    lassign $tap layer x_min y_min x_max y_max
    expr {[$box xMax] >= $x_min && [$box xMin] <= $x_max && [$box yMax] >= $y_min && [$box yMin] <= $y_max}
  }
  set obstructions 0
  set removed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || $name in $rerouted} {
      continue
    }
    set tap [expr {[dict exists $taps $name] ? [dict get $taps $name] : ""}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        set box [$shape getBox]
        if {[$box xMax] < [lindex $window 0] || [$box xMin] > [lindex $window 2] ||
            [$box yMax] < [lindex $window 1] || [$box yMin] > [lindex $window 3]} {
          continue
        }
        if {$tap ne "" && [touches $box $tap]} {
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
      }
    }
    if {$tap eq ""} {
      odb::dbNet_destroy $net
      incr removed
      continue
    }
    # the tap as a pin of the branch
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set bterm [odb::dbBTerm_create $net eco_tap_$removed]
    $bterm setIoType INPUT
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    lassign $tap layer x_min y_min x_max y_max
    odb::dbBox_create $bpin [[$block getTech] findLayer $layer] $x_min $y_min $x_max $y_max
    $bpin setPlacementStatus FIRM
    incr removed
  }
  puts "metal_eco: $obstructions obstructions from the wires of the other nets, [dict size $taps] branches"

  set_routing_layers -signal M2-$eco_top_layer
  global_route -verbose
  detailed_route -bottom_routing_layer M2 -top_routing_layer $eco_top_layer \
    -output_drc $build_dir/reports/eco_route_drc.rpt -no_timing -verbose 1
  set faults [check_wiring -verbose]
  puts "metal_eco: wiring faults $faults"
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
  exit
}
error "metal_eco: unknown step $step"
