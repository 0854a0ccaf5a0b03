# Clock arrival and hold at each SRAM of a cluster layout, and the hold buffers beside its pins
#   LEVEL=gjk_cluster BUILD_DIR=.. CORNERS=FF REVISION=.. $(PNR_RUN) scripts/macro_clock.tcl
# One corner a session, from the final database and its parasitics. A hold buffer counts for a macro
# when it lies within 6.7 um of the macro's pin edge (the halo, the end caps and the hold band of the
# floorplan) and beside the macro's height.

source flow/gjk_cluster/setup.tcl
read_db $build_dir/5_final.odb
set ::clock_tree_built 1
read_sdc $mode_sdc
set corner [lindex $corners 0]
read_spef $build_dir/5_final.$corner.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(6.696 * $dbu)}]
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_buffers [$inst getLocation]
  }
}

foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
  set macro [$block findInst $inst]
  set arrival [get_property [get_pins $inst/clk] arrival_max_rise]
  set hold ""
  foreach pin [get_pins $inst/*] {
    if {[get_property $pin direction] ne "input" || [get_name $pin] eq "clk"} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && ($hold eq "" || $slack < $hold)} {
      set hold $slack
    }
  }
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $band}]
  } else {
    set x0 [expr {[$box xMin] - $band}]
    set x1 [$box xMin]
  }
  set count 0
  foreach location $hold_buffers {
    lassign $location x y
    if {$x >= $x0 && $x <= $x1 && $y >= [$box yMin] && $y <= [$box yMax]} {
      incr count
    }
  }
  puts [format "macro_clock: %s %s clock %.1f ps, worst input hold %.1f ps, %d hold buffers by its pins" \
    $corner $inst $arrival $hold $count]
}
