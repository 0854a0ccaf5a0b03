# Spare cell groups and their coverage

# Contents of one group, by master and count
# Inputs are tied low from two tie cells of the group, so no tie net has more than 16 loads.
set spare_contents {
  INVx2_ASAP7_75t_L 2 inv 0
  BUFx2_ASAP7_75t_L 2 buf 0
  NAND2x1_ASAP7_75t_L 2 nand2 0
  NOR2x1_ASAP7_75t_L 2 nor2 0
  XOR2x1_ASAP7_75t_L 1 xor2 0
  XNOR2x1_ASAP7_75t_L 1 xnor2 0
  AOI22x1_ASAP7_75t_L 1 aoi22 1
  OAI22x1_ASAP7_75t_L 1 oai22 1
  SDFHx1_ASAP7_75t_L 2 sdfh 1
}
set spare_tie TIELOx1_ASAP7_75t_L

# Groups on a grid of columns by rows in each region {x0 y0 x1 y1} (um), numbered from 0
# Each group's cells stand side by side in one row around the grid point, and the detailed
# placer legalizes them there. Gates and tie cells are dont_touch. Flops are clocked from the net
# of clock_port and left free, since the tree builder must be able to move and size them.
proc place_spare_groups {regions columns_rows clock_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set clock [[$block findBTerm $clock_port] getNet]
  set group 0
  foreach region $regions counts $columns_rows {
    lassign $region x0 y0 x1 y1
    lassign $counts columns rows
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set center_x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
        set center_y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
        add_spare_group [format spare_%02d $group] $center_x $center_y $clock $dbu $row_height $site_width
        incr group
      }
    }
  }
  puts "spares: $group groups"
  return $group
}

proc add_spare_group {prefix center_x center_y clock dbu row_height site_width} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Tie cells and their nets
  set ties {}
  foreach index {0 1} {
    set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] ${prefix}_tie$index]
    set net [odb::dbNet_create $block ${prefix}_low$index]
    foreach pin [$tie getITerms] {
      if {[$pin isOutputSignal]} {
        $pin connect $net
      }
    }
    $tie setDoNotTouch 1
    lappend ties $tie $net
  }
  set cells [list [lindex $ties 0] [lindex $ties 2]]

  # Gates and flops
  foreach {master count kind tie_index} $::spare_contents {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$index]
      foreach pin [$inst getITerms] {
        set mterm [$pin getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $pin connect $clock
        } else {
          $pin connect [lindex $ties [expr {2 * $tie_index + 1}]]
        }
      }
      if {![string match SDF* $master]} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
  }

  foreach {tie net} $ties {
    $net setDoNotTouch 1
  }

  # Places in one row around the centre
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set x [expr {round($center_x * $dbu - $width / 2.0) / $site_width * $site_width}]
  set y [expr {round($center_y * $dbu) / $row_height * $row_height}]
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
}

# Largest distance from a placed standard cell to the centre of the nearest spare group (um)
# Spares, taps, fill and decap are not counted as cells to reach.
proc spare_coverage {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sums [dict create]
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[regexp {^(spare_\d+)_} [$inst getName] -> group]} {
      dict lappend sums $group [list $x $y]
    } else {
      lappend points [list $x $y]
    }
  }
  set centers {}
  dict for {group places} $sums {
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    lappend centers [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
  }
  set worst 0.0
  foreach point $points {
    lassign $point x y
    set nearest 1e9
    foreach center $centers {
      set distance [expr {hypot($x - [lindex $center 0], $y - [lindex $center 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
    }
  }
  return [list [dict size $sums] [llength $points] $worst]
}
