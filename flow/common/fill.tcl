# Decap and filler in the free sites of the rows

# Decap and filler
# Every free site is filled ahead of detailed routing, so that the router sees the cells: decap
# placed after routing can break spacing to the wires above it. The placer fills each gap with the
# widest cells first, so filler only takes what is left under the smallest decap (4 sites).
proc place_decap {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  # A layout with SLVT cells also needs SLVT decap and filler, since the placer fills each gap with
  # cells of its neighbours' implant.
  set fill_masters {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
  set slvt 0
  foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      set slvt 1
      break
    }
  }
  if {$slvt} {
    lappend fill_masters DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL \
      DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  }
  filler_placement $fill_masters
  global_connect
  set count 0
  set area 0.0
  set filler_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[string match DECAP* [$master getName]]} {
      incr count
      set area [expr {$area + $size}]
    } elseif {[string match FILLER* [$master getName]]} {
      set filler_area [expr {$filler_area + $size}]
    }
  }
  set free_area [expr {$row_area - $cell_area}]
  puts [format "fill: %d decap cells, %.1f um2, %.1f%% of %.1f um2 of free sites; filler %.1f um2" $count \
    [expr {$area / $dbu / $dbu}] [expr {100.0 * $area / $free_area}] [expr {$free_area / $dbu / $dbu}] \
    [expr {$filler_area / $dbu / $dbu}]]
}
