# Top clock trunk, tree and post-tree repair
source [file dirname [info script]]/setup.tcl

read_db $build_dir/2_place.odb
read_sdc $mode_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires
# The trunk runs on M6 and M7; M7 is the layer that crosses the clusters.
set_wire_rc -clock -layer M7

# One trunk buffer at a place, driving a new net
proc add_trunk_buffer {name x y input {master BUFx24_ASAP7_75t_L}} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::trunk_nets $output
  return $output
}

# Trunk
# A buffer right at clk takes the port's weak drive off the long wire. From there the trunk runs
# north through the west column to the middle of the spine, and east to the root midway between
# the outer cluster columns. The trunk has as few stages as the slew allows (one per 200 um or so),
# each the largest buffer on wide wires: with BUFx12 on double-width wires the outer clusters' pins
# ended 17 ps over the first plan's 300 ps after routing.
set trunk_nets {}
set clock_net [[$block findBTerm clk] getNet]
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set trunk_x [expr {$west_column_width / 2}]
set pin_offset [expr {$cluster_width / 2}]
set columns {}
for {set column 0} {$column < 4} {incr column} {
  lappend columns [expr {[lindex $cluster_origins $column 0] + $pin_offset}]
}
set root_x [expr {([lindex $columns 0] + [lindex $columns 3]) / 2}]

set net [add_trunk_buffer clock_trunk_port 1.0 1.08 $clock_net]
set net [add_trunk_buffer clock_trunk_north $trunk_x $spine_y $net]
set root_net [add_trunk_buffer clock_trunk_root $root_x $spine_y $net]

# H-tree
# The root feeds a buffer at each cluster column, pairs of columns lying symmetric about it. Each
# column buffer drives the clock pins of its south and north cluster, which face each other across
# the spine at equal distance.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gjk_cluster"} {
    regexp {cluster\\?\[(\d+)\\?\]} [$inst getName] -> index
    set cluster_of($index) $inst
  }
}
# The inner columns lie about 100 um of trunk nearer the root than the outer ones, so they get a
# smaller buffer, which evens the arrival at the eight pins.
for {set column 0} {$column < 4} {incr column} {
  set column_buffer BUFx16f_ASAP7_75t_L
  if {$column == 1 || $column == 2} {
    set column_buffer BUFx8_ASAP7_75t_L
  }
  set net [add_trunk_buffer clock_tree_column_$column [lindex $columns $column] $spine_y $root_net \
    $column_buffer]
  foreach index [list $column [expr {$column + 4}]] {
    set pin [$cluster_of($index) findITerm clk]
    $pin disconnect
    $pin connect $net
  }
}

# Top registers
# The top's own flops and clock gates on clk hang on a tap beside the root, and the tree builder
# grows their tree from there. The tap takes the place of a column buffer, and the tap and the
# tree's five levels take about as long as a column buffer and a cluster's own tree, so the top
# flops arrive inside the window of the cluster flops.
set tap_net [add_trunk_buffer clock_tree_top_tap $root_x [expr {$spine_y + 1.08}] $root_net \
  BUFx12_ASAP7_75t_L]
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {[string match clock_trunk_* [$inst getName]]} {
    continue
  }
  $pin disconnect
  $pin connect $tap_net
}

# Wide wires
# The trunk and the H-tree take the kit's first wide width (five times the minimum) with double
# spacing. Their wire, not their buffers, sets the insertion once the buffers are the largest: at
# double width the outer pins still ended near 304 ps after routing. The router also lays long
# horizontal trunk runs on M4, so M4 gets the wide rule too. M5 keeps its minimum width for the
# short drops to the cluster pins, which are on M5: wide there, detailed routing took six times as
# long to clear the spacing at those pins.
create_ndr -name clock_trunk -spacing {M4 0.048 M6 0.064 M7 0.064} -width {M4 0.12 M6 0.16 M7 0.16}
foreach net $trunk_nets {
  if {$net ne $tap_net} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
detailed_placement

# Trees behind the tap
# Only the tap net, the gated clocks behind it and ring_clk get trees; the trunk stays as built.
set tree_nets [list [$tap_net getName] [[[$block findBTerm ring_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable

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

# Clock reports
# Targets at SS: at most 340 ps to every cluster clock pin, within 40 ps of each other. The flop
# line also counts the ring_clk flops, so the top's clk flops get a line of their own.
set clock_report $build_dir/reports/3_cts_clock.rpt
report_clock_latency -scenes $timing_corner > $clock_report
report_clock_sinks $clock_report 340 40 macro
report_clock_sinks $clock_report - - flop
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] ne "gjk_cluster"} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set line [format "top clk flops: %d, from %.1f to %.1f ps" [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
  [tcl::mathfunc::max {*}$arrivals]]
puts $line
set file [open $clock_report a]
puts $file $line
close $file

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
