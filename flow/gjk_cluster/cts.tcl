# Cluster clock tree and post-tree repair
source [file dirname [info script]]/setup.tcl

read_db $build_dir/2_place.odb
read_sdc $mode_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires
# The platform prices clock wires at about 51 ohm/um; the tree's wires run on M5, which has 19.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# SRAM clock pins
# Left off while the tree is built, so the tree builder does not put the SRAMs on a macro tree of
# their own that runs early against the flops.
# In the low-power revision each SRAM's clock gate is taken off the clock instead, so that the tree is
# built through the gate with the macro pin as its sink.
set sram_clocks {}
set sram_gates [dict create]
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    if {$revision eq "lp"} {
      set gate ""
      foreach driver [[$pin getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          set gate [$driver getInst]
        }
      }
      if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: the clock of [$inst getName] comes from no clock gate"
      }
      dict set sram_gates $inst $gate
      set pin [$gate findITerm CLK]
    }
    lappend sram_clocks $inst [[$pin getNet] getName]
    $pin disconnect
  }
}

# Net at the head of a chain of buffers, which is the net that the tree was built on
proc tree_root_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

# Tree
# It starts from the clock pin in the middle of the north edge. LVT buffers only, and no smaller
# than BUFx8: on the full cluster the stronger set took 15 ps off the insertion and 9 ps off the
# skew against one from BUFx4 up.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -sink_clustering_enable

# SRAM clock pins onto the register tree
# Each SRAM takes the nearest leaf net of the tree grown from its own clock net, never one behind
# a clock gate. It gets a buffer of its own, a copy of that leaf's driver fed from the same net,
# so it sits at the leaf's depth, placed 3 um off the pin edge just past the halo. Hung on the
# leaf net itself, its 25 fF pin and the wire to it slowed the leaf's edges past the clock slew
# limit at the flops beside it.
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set flop_clock ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } elseif {$flop_clock eq "" && [[$pin getMTerm] getName] eq "CLK" && [scan_is_flop [$pin getInst]]} {
      set flop_clock $pin
    }
  }
  if {$driver ne "" && $flop_clock ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaves $net $driver [tree_root_net $net]
  }
}
# SRAM clock gates of the low-power revision
# Each gate takes the place of the buffer above and drives only its macro pin. It starts at the
# strongest plain size and is then sized below against the flops of its leaf.
set sram_gate_master ICGx5_ASAP7_75t_L
set gate_leaves {}
foreach {inst source} $sram_clocks {
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set best ""
  set best_distance 0
  foreach {net driver leaf_source} $leaves {
    if {$leaf_source ne $source} {
      continue
    }
    set driver_box [$driver getBBox]
    set distance [expr {abs([$driver_box xMin] - $pin_x) + abs([$driver_box yMin] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_driver $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf net of clock '$source' for [$inst getName]"
  }
  set macro_box [$inst getBBox]
  set gap [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
  if {$revision eq "lp"} {
    set gate [dict get $sram_gates $inst]
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]
    if {[$inst getOrient] eq "MY"} {
      set gate_x [expr {[$macro_box xMax] + $gap}]
    } else {
      set gate_x [expr {[$macro_box xMin] - $gap - [[$gate getMaster] getWidth]}]
    }
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [[$best_driver findITerm A] getNet]
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    lappend gate_leaves $inst $gate $best_driver
    puts "cts: [$inst getName] clock by [$gate getName] beside [$best getName]"
    continue
  }
  set buffer [odb::dbInst_create $block [$best_driver getMaster] clock_[string map {. _} [$inst getName]]]
  if {[$inst getOrient] eq "MY"} {
    set buffer_x [expr {[$macro_box xMax] + $gap}]
  } else {
    set buffer_x [expr {[$macro_box xMin] - $gap - [[$best_driver getMaster] getWidth]}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best_driver findITerm A] getNet]
  set sram_net [odb::dbNet_create $block [$buffer getName]_net]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  puts "cts: [$inst getName] clock by [$buffer getName] beside [$best getName]"
}

# Scan chains along the tree
# In the 900 MHz grade and the low-power revision the chains are stitched again in the order of the
# tree, so that a scan link joins flops on one leaf or on leaves that part low in the tree.
if {$area_recovery} {
  lassign [scan_restitch_by_tree $scan_chains $build_dir/scan_order.txt $build_dir/reports/3_cts_scan.rpt \
    $build_dir/scan_order_tree.txt] changed links
  puts "cts: scan chains stitched along the tree, $changed of $links links changed"
}

# Timing with the tree
set ::clock_tree_built 1
read_sdc $mode_sdc
estimate_parasitics -placement

# SRAM clock gate sizes
# The size whose edge at the macro pin comes nearest to the latest edge at the flops of its leaf, so
# that hold at the macro inputs stays as in the base revision, where a copy of the leaf buffer drives
# the pin.
foreach {inst gate driver} $gate_leaves {
  set flop_arrivals {}
  foreach sink [[[$driver findITerm Y] getNet] getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK" && [scan_is_flop [$sink getInst]]} {
      lappend flop_arrivals [get_property [get_pins "[[$sink getInst] getName]/CLK"] arrival_max_rise]
    }
  }
  set target [expr {[tcl::mathfunc::max {*}$flop_arrivals]}]
  set best_master ""
  foreach master {ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L \
    ICGx8DC_ASAP7_75t_L} {
    $gate swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set arrival [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
    set difference [expr {abs($arrival - $target)}]
    if {$best_master eq "" || $difference < $best_difference} {
      set best_master $master
      set best_difference $difference
    }
    puts [format "cts: %s as %s reaches its macro at %.1f ps, the leaf's flops at %.1f ps" [$gate getName] \
      $master $arrival $target]
  }
  $gate swapMaster [[ord::get_db] findMaster $best_master]
  puts "cts: [$gate getName] sized as $best_master"
  estimate_parasitics -placement
}
set clock_report $build_dir/reports/3_cts_clock.rpt
report_clock_latency -scenes $timing_corner > $clock_report
report_clock_sinks $clock_report 230 40

# Setup and hold repair
# In the grade and the low-power revision hold is repaired first as well, with the delay cells. Once
# the tree is in, the SRAM inputs of the grade's cluster miss hold by up to 25 ps, and setup repair's
# own hold pass mended them with 623 plain buffers.
if {$area_recovery} {
  repair_hold
}
repair_timing -setup
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage $build_dir 3_cts

write_db $build_dir/3_cts.odb
write_def $build_dir/3_cts.def
