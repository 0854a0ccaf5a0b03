# Hold repair with the kit's delay cells, and scan chains along the clock tree

# The 900 MHz grade and the low-power revision repair hold with the kit's delay cells (HB1xp67 to
# HB4xp67) too, one of which does the work of two or three BUFx2 in less area, and stitch their scan
# chains again after the tree. The dont_use list keeps the delay cells out of every other repair,
# because their drive is weak. The base and the narrow revision keep the flow they were released
# with. AREA_RECOVERY=1 applies both to a trial of another revision, in a build folder of its own.
set area_recovery [expr {$revision in {900 lp}}]
if {[info exists ::env(AREA_RECOVERY)] && $::env(AREA_RECOVERY) eq "1"} {
  set area_recovery 1
}
set hold_cells {}
if {$area_recovery} {
  set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
}

proc repair_hold {args} {
  if {[llength $::hold_cells] > 0} {
    unset_dont_use $::hold_cells
  }
  repair_timing -hold {*}$args
  if {[llength $::hold_cells] > 0} {
    set_dont_use $::hold_cells
  }
}
