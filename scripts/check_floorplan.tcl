# Floorplan and scan targets of a placed level, run in OpenROAD

set level $::env(LEVEL)
set failures {}
set notes {}

proc fail {message} {
  lappend ::failures $message
}

proc note {message} {
  lappend ::notes $message
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Side of a box on the die edge, or none
proc edge_of {box die} {
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  return none
}

# Side of a macro that holds its signal pins, in the design's frame
proc pin_edge_of {inst} {
  set box [$inst getBBox]
  set sides [dict create west 0 east 0 south 0 north 0]
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] && ![$pin isOutputSignal]} {
      continue
    }
    set pin_box [$pin getBBox]
    set distances [dict create \
      west [expr {[$pin_box xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin_box xMax]}] \
      south [expr {[$pin_box yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin_box yMax]}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict incr sides $nearest
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sides] 0]
}

proc layer_number {name} {
  regexp {(\d+)} $name -> number
  return $number
}

# Flows through buffers and inverters from a net to the scan inputs and scan outputs it reaches
proc chain_next {net} {
  set found {}
  set nets [list $net]
  # Hold repair can string a dozen buffers between the last flop and the scan output port, so the
  # search goes 32 deep.
  for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach port [$current getBTerms] {
        if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
          lappend found port $port
        }
      }
      foreach pin [$current getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        set inst [$pin getInst]
        set pin_name [[$pin getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin_name eq "SI" && [scan_is_flop $inst]} {
          lappend found flop $inst
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin_name -> index]} {
          lappend found block [list $inst $index]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

if {[catch {
  set ::settings_only 1
  source flow/$level/setup.tcl

  set def $build_dir/2_place.def
  if {[info exists ::env(DEF)]} {
    set def $::env(DEF)
  }
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $def
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [microns [$die dx]]
  note "checked $def ($level, $revision revision)"

  # Targets
  # Utilization limits are the plan's: 50% for the cluster at RTL freeze, 56% in the narrow
  # revision and in the 900 MHz grade, which keeps the base outline. Layers: the cluster routes M1 to M6, the top M1 to M7 with power up to M9.
  # Listed misses: the Johnson step's mends after the freeze added logic to an outline fixed at
  # freeze, so the utilization before repair is 50.7 % in the base cluster and just over 50 % (50.0 %
  # as printed) in the low-power cluster. Each is reported as a listed miss while the figure is
  # exactly this one, any other figure over the limit fails, and so does the list once the miss is
  # gone.
  if {$level eq "gjk_cluster"} {
    set utilization_limit [dict get {base 50.0 narrow 56.0 900 56.0 lp 50.0} $revision]
    set utilization_listed [dict get {base 50.7 narrow {} 900 {} lp 50.0} $revision]
    set signal_layer_limit 6
    set supply_layer_limit 6
    set chain_clocks [dict create 0 clk 1 clk]
    set pass_through {}
  } else {
    set utilization_limit ""
    set utilization_listed ""
    set signal_layer_limit 7
    set supply_layer_limit 9
    set chain_clocks [dict create 16 clk 17 ring_clk]
    set pass_through {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
  }
  set pin_halo_min 2.0

  # Utilization
  # Measured as the plan says: after scan insertion and before timing repair, which is the
  # floorplan's netlist, and reported for the placed one too.
  set placed_utilization [plan_utilization]
  note [format "placed utilization %.1f %%" $placed_utilization]
  if {$utilization_limit ne ""} {
    set floorplan_def [file dirname $def]/1_floorplan.def
    if {[info exists ::env(FLOORPLAN_DEF)]} {
      set floorplan_def $::env(FLOORPLAN_DEF)
    }
    set utilization $placed_utilization
    if {[file exists $floorplan_def] && [file normalize $floorplan_def] ne [file normalize $def]} {
      set floorplan_db [odb::dbDatabase_create]
      odb::read_lef $floorplan_db [lindex $lef_files 0]
      foreach lef [lrange $lef_files 1 end] {
        odb::read_lef $floorplan_db $lef
      }
      set floorplan_chip [odb::read_def [$floorplan_db getTech] $floorplan_def]
      set floorplan_block [$floorplan_chip getBlock]
      set area 0.0
      foreach inst [$floorplan_block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
          set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
      }
      set floorplan_core [$floorplan_block getCoreArea]
      set utilization [expr {100.0 * $area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
      note [format "utilization before repair %.1f %% (%s)" $utilization $floorplan_def]
    }
    set figure [format %.1f $utilization]
    if {$utilization > $utilization_limit && $figure eq $utilization_listed} {
      note [format "listed miss: utilization %s %% is over the plan's %.0f %%" $figure $utilization_limit]
    } elseif {$utilization > $utilization_limit} {
      fail [format "utilization %s %% is over the plan's %.0f %%" $figure $utilization_limit]
    } elseif {$utilization_listed ne ""} {
      fail "utilization $figure % is within the plan, so the listed miss of $utilization_listed % is gone"
    }
  }

  # Macros: orientation, halos and tracks
  # Every SRAM's pin edge faces the middle of the die, so the west banks face east and the east
  # banks face west. A hard placement blockage or halo of at least 2 um covers the pin edge along
  # the whole macro, with no cell inside it. Signal pins sit on their layer's tracks.
  set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set hard_boxes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      lappend hard_boxes [$blockage getBBox]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match fakeram* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set edge [pin_edge_of $inst]
    set facing [expr {$center < $die_middle ? "east" : "west"}]
    if {$edge ne $facing} {
      fail "macro $name ([$inst getOrient]) has its pins on the $edge edge, away from the lanes; they must face $facing"
      continue
    }
    set strip_width [expr {round($pin_halo_min * $dbu)}]
    if {$edge eq "east"} {
      set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip_width}] [$box yMax]]
    } else {
      set strip [list [expr {[$box xMin] - $strip_width}] [$box yMin] [$box xMin] [$box yMax]]
    }
    set covered 0
    foreach hard $hard_boxes {
      if {[$hard xMin] <= [lindex $strip 0] && [$hard xMax] >= [lindex $strip 2]
          && [$hard yMin] <= [lindex $strip 1] && [$hard yMax] >= [lindex $strip 3]} {
        set covered 1
      }
    }
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set halo_width [expr {$edge eq "east" ? [$halo xMax] : [$halo xMin]}]
      if {$halo_width >= $strip_width} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "macro $name has no placement halo of $pin_halo_min um on its $edge pin edge"
    }
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock] || [$other getPlacementStatus] eq "NONE"} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box xMax] > [lindex $strip 0] && [$other_box xMin] < [lindex $strip 2]
          && [$other_box yMax] > [lindex $strip 1] && [$other_box yMin] < [lindex $strip 3]} {
        fail "cell [$other getName] stands in the pin-edge halo of $name"
        break
      }
    }
    set off_track 0
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] && ![$pin isOutputSignal]} {
        continue
      }
      set pin_box [$pin getBBox]
      set layer [[lindex [[$pin getMTerm] getMPins] 0] getGeometry]
      set layer [[[lindex $layer 0] getTechLayer] getName]
      set grid [$block findTrackGrid [$tech findLayer $layer]]
      set center_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set tracks [$grid getGridY]
      if {[lsearch -exact -integer -sorted $tracks $center_y] < 0} {
        incr off_track
      }
    }
    if {$off_track > 0} {
      fail "macro $name has $off_track signal pins off their layer's tracks"
    }
    if {[$box xMin] % [$tech getManufacturingGrid] || [$box yMin] % [$tech getManufacturingGrid]} {
      fail "macro $name is off the manufacturing grid"
    }
  }

  # Pins: sides and layers
  set pin_layers {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    set bpins [$port getBPins]
    if {[llength $bpins] == 0} {
      fail "pin $name is not placed"
      continue
    }
    set box [$port getBBox]
    set boxes [[lindex $bpins 0] getBoxes]
    set layer [[[lindex $boxes 0] getTechLayer] getName]
    set edge [edge_of $box $die]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]]
    set supply [expr {[$port getSigType] in {POWER GROUND}}]
    if {$supply} {
      if {$level eq "gjk_cluster" && $layer ne "M6"} {
        fail "supply pin $name is on $layer, not M6"
      }
      continue
    }
    if {[layer_number $layer] > $signal_layer_limit} {
      fail "pin $name is on $layer, above M$signal_layer_limit"
    }
    if {$level eq "gjk_cluster"} {
      if {$edge ne "north" || $layer ne "M5"} {
        fail "pin $name is on the $edge edge on $layer; cluster pins belong on the north edge on M5"
      }
      if {$name eq "clk" && abs($x - $die_width / 2) > 1.0} {
        fail [format "clk is %.2f um from the middle of the north edge" [expr {$x - $die_width / 2}]]
      }
      continue
    }
    switch -regexp -- $name {
      {^clk$} {
        set wanted west
        if {$y > 5.0} {
          fail [format "clk is %.2f um from the southwest corner; the limit is 5 um" $y]
        }
      }
      {^rst_n$} {
        set wanted west
        set reset_y $y
      }
      {^(query_|result_|ring_clk|ring_rst_n|ring_in_)} {
        set wanted west
      }
      {^ring_out_} {
        set wanted east
      }
      {^hull_} {
        set wanted south
        lappend hull_x $x
      }
      {^scan_} {
        set wanted south
        lappend scan_x $x
      }
      default {
        set wanted ""
      }
    }
    if {$wanted eq ""} {
      fail "pin $name has no side in the plan"
    } elseif {$edge ne $wanted} {
      fail "pin $name is on the $edge edge; the plan puts it on the $wanted edge"
    }
    if {$edge eq "south" && $x > 0.9 * $die_width} {
      fail [format "south pin %s at %.1f um lies outside the western 90%% of the edge" $name $x]
    }
  }
  if {$level eq "gjk_top"} {
    set clock_y [microns [expr {[[[$block findBTerm clk] getBBox] yMin] - [$die yMin]}]]
    if {[info exists reset_y] && abs($reset_y - $clock_y) > 2.0} {
      fail [format "rst_n is %.2f um from clk; it belongs next to it" [expr {abs($reset_y - $clock_y)}]]
    }
    if {[info exists hull_x] && [info exists scan_x]
        && [tcl::mathfunc::min {*}$scan_x] < [tcl::mathfunc::max {*}$hull_x]} {
      fail "scan pins are not all east of the hull-load pins"
    }
  }

  # Routing layers of the flow's settings and of the supply grid
  regexp {M(\d+)-M(\d+)} $signal_layers -> low high
  if {$high > $signal_layer_limit} {
    fail "the flow routes signals up to M$high, above M$signal_layer_limit"
  }
  regexp {M(\d+)-M(\d+)} $clock_layers -> low high
  if {$high > $signal_layer_limit} {
    fail "the flow routes clocks up to M$high, above M$signal_layer_limit"
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia]} {
          continue
        }
        set layer_name [[$shape getTechLayer] getName]
        if {[layer_number $layer_name] > $supply_layer_limit} {
          fail "supply net [$net getName] has a wire on $layer_name, above M$supply_layer_limit"
          break
        }
      }
    }
  }

  # Channels of the top
  # Plain vertical channels of at most 12 um between cluster columns, with no rows and no cells.
  if {$level eq "gjk_top"} {
    set columns {}
    set bands {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "gjk_cluster"} {
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax]]
        lappend bands [list [$box yMin] [$box yMax]]
      }
    }
    set columns [lsort -unique -integer -index 0 $columns]
    set bands [lsort -unique -integer -index 0 $bands]
    for {set index 1} {$index < [llength $columns]} {incr index} {
      set x0 [lindex $columns [expr {$index - 1}] 1]
      set x1 [lindex $columns $index 0]
      if {[microns [expr {$x1 - $x0}]] > 12.0} {
        fail [format "channel %d is %.2f um wide, over 12 um" $index [microns [expr {$x1 - $x0}]]]
      }
      foreach band $bands {
        lassign $band y0 y1
        foreach row [$block getRows] {
          set box [$row getBBox]
          if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            fail "row [$row getName] runs through channel $index"
            break
          }
        }
        foreach inst [$block getInsts] {
          set box [$inst getBBox]
          if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "NONE"
              && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            fail "cell [$inst getName] stands in channel $index"
            break
          }
        }
      }
    }
  }

  # Scan chains
  # Each chain runs from scan_in[i] to scan_out[i] through scan flops of one clock only, the
  # clock that the plan gives it; the top's cluster chains pass through the cluster pins. Chains
  # of one clock are about equal, every scan flop is on a chain, and no chain ends on the first
  # stage of a synchronizer.
  set chained [dict create]
  set lengths [dict create]
  foreach index [concat [dict keys $chain_clocks] $pass_through] {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "scan chain $index has no scan_in\[$index\] net"
      continue
    }
    set net [$port getNet]
    set flops {}
    set clocks {}
    set blocks {}
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
      set next [chain_next $net]
      if {[llength $next] != 2} {
        fail "scan chain $index breaks after [llength $flops] flops: [expr {[llength $next] / 2}] ways on from net [$net getName]"
        break
      }
      lassign $next kind object
      if {$kind eq "port"} {
        set end [$object getName]
        break
      }
      if {$kind eq "block"} {
        lassign $object cluster cluster_index
        set net [[$cluster findITerm "scan_out\[$cluster_index\]"] getNet]
        lappend clocks block
        lappend blocks "[$cluster getName] chain $cluster_index"
        if {$net eq "NULL"} {
          fail "scan chain $index stops at [$cluster getName]"
          break
        }
        continue
      }
      if {[dict exists $chained [$object getName]]} {
        fail "scan chain $index loops at [$object getName]"
        break
      }
      dict set chained [$object getName] $index
      lappend flops $object
      lappend clocks [scan_clock_source [$object findITerm CLK]]
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "scan chain $index stops at [$object getName]"
        break
      }
    }
    if {$end ne "scan_out\[$index\]"} {
      fail "scan chain $index does not end on scan_out\[$index\] (ends on '$end')"
    }
    set own_clocks [lsort -unique [lsearch -all -inline -not -exact $clocks block]]
    if {[dict exists $chain_clocks $index]} {
      set wanted [dict get $chain_clocks $index]
      if {[llength $flops] == 0} {
        fail "scan chain $index holds no flops"
      } elseif {$own_clocks ne [list $wanted]} {
        fail "scan chain $index mixes or misses clocks: [join $own_clocks {, }] (the plan gives $wanted)"
      }
      dict lappend lengths $wanted [llength $flops]
    } elseif {[llength $flops] > 0} {
      fail "cluster chain $index passes through [llength $flops] top flops"
    }
    if {[llength $flops] > 0} {
      set last [lindex $flops end]
      set group [scan_sync_group $last]
      if {$group ne ""} {
        set stages {}
        foreach inst [$block getInsts] {
          if {[scan_is_flop $inst] && [scan_sync_group $inst] eq $group} {
            lappend stages $inst
          }
        }
        if {[lindex [scan_order_stages $stages] 0] eq $last} {
          fail "scan chain $index ends on [$last getName], the first stage of a synchronizer"
        }
      }
    }
    if {[llength $blocks] > 0} {
      note "scan chain $index: through [join $blocks {, }]"
    } else {
      note "scan chain $index: [llength $flops] flops on [join $own_clocks {, }]"
    }
  }
  dict for {clock counts} $lengths {
    set shortest [tcl::mathfunc::min {*}$counts]
    set longest [tcl::mathfunc::max {*}$counts]
    if {$longest - $shortest > 0.05 * $longest + 2} {
      fail "chains of $clock differ in length: $counts"
    }
  }
  # Spare flops join no chain, as the specification gives.
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[scan_is_flop $inst] && ![dict exists $chained [$inst getName]]} {
      fail "scan flop [$inst getName] is on no chain"
      break
    }
  }
} message]} {
  puts "check_floorplan: could not run: $message\n$::errorInfo"
  exit 2
}

foreach line $notes {
  puts "check_floorplan: $line"
}
if {[llength $failures] > 0} {
  foreach line $failures {
    puts "check_floorplan: FAIL $line"
  }
  puts "check_floorplan: [llength $failures] targets missed"
  exit 1
}
set listed [lsearch -all -inline -glob $notes {listed miss:*}]
if {[llength $listed] > 0} {
  puts "check_floorplan: every target met but [llength $listed] listed miss"
} else {
  puts "check_floorplan: all targets met"
}
exit 0
