# Threshold recovery of the 900 MHz grade
# Repair may pick SLVT for a data cell on a path that later gains slack, or size cells on paths that
# met. Every SLVT data cell goes back to its LVT twin, which has the same outline and pins, so that
# placement and wires stay, unless the setup slack through the cell would fall under the margin.
# Cells with the most slack go first, and each swap is timed before the next. SLVT then stays only
# on paths that need it. Hold only gains, since the LVT cell is slower.

# Worst setup slack through a cell, over its outputs, in ps; 1e30 where no path is timed
proc vt_cell_slack {name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# VT_RECOVER=0 in the environment skips the recovery, for a comparison run.
proc recover_vt {margin} {
  if {[info exists ::env(VT_RECOVER)] && $::env(VT_RECOVER) eq "0"} {
    puts "vt_recover: skipped (VT_RECOVER=0)"
    return 0
  }
  set block [ord::get_db_block]
  set candidates {}
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [regexp {^(DECAP|FILLER|TAP)} $master]} {
      continue
    }
    incr slvt
    lappend candidates [list [$inst getName] $master [vt_cell_slack [$inst getName]]]
  }
  set recovered 0
  foreach entry [lsort -real -decreasing -index 2 $candidates] {
    lassign $entry name master slack
    if {$slack < $margin} {
      break
    }
    replace_cell $name [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
    if {[vt_cell_slack $name] < $margin} {
      replace_cell $name $master
    } else {
      incr recovered
    }
  }
  puts [format "vt_recover: %d of %d SLVT data cells back to LVT at a margin of %.0f ps, %d stay; worst setup %.1f ps,\
    hold %.1f ps" $recovered $slvt $margin [expr {$slvt - $recovered}] [worst_slack -max] [worst_slack -min]]
  return $recovered
}
