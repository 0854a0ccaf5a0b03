# Cluster floorplan
source [file dirname [info script]]/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $netlist
link_design $level

# Repair keeps the synthesized logic
# Timing repair may size and buffer but never swap pins or rebuild logic, so every revision of the
# layout holds the synthesized netlist's gates and both revisions can be compared cell by cell.
set_opt_config -keep_logic 1
read_sdc $mode_sdc
source $platform/setRC.tcl

# Outline
initialize_floorplan -die_area $cluster_die -core_area $cluster_core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# SRAMs by master
set banks {}
set simplex {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      lappend banks [$inst getName]
    }
    fakeram7_128x64 {
      lappend simplex [$inst getName]
    }
  }
}
if {[llength $banks] != 4 || [llength $simplex] != 1} {
  error "floorplan: expected 4 fakeram_256x64 and 1 fakeram7_128x64, found [llength $banks] and [llength $simplex]"
}
set banks [lsort -dictionary $banks]

# SRAM places
# The kit's SRAMs have every signal pin on the left edge of the master, on M4. West banks are
# mirrored (MY) so their pins face east, east banks stay R0 with pins facing west, and the crossbar
# and lanes sit between them. Banks stand flush with the south core edge, so no short rows are left
# beside them, and the simplex RAM stands on top of the west pair. Every corner is on a multiple of
# 0.432 um in x and 0.048 um in y, which puts the M4 pins on M4 tracks.
set dbu [$block getDbUnitsPerMicron]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
# Stacked SRAMs stand 0.096 um apart: the lowest M4 pin of the upper macro is only 0.048 um above
# its own edge, and the lower macro's M4 obstruction needs 0.072 um of spacing to it.
set bank_height [expr {[$bank_master getHeight] / double($dbu) + 0.096}]
set sram_width [expr {[$bank_master getWidth] / double($dbu)}]
set core_x0 [lindex $cluster_core 0]
set core_y0 [lindex $cluster_core 1]
set core_x1 [lindex $cluster_core 2]
set east_x [expr {floor(($core_x1 - $sram_width) / 0.432) * 0.432}]
set east_x [format %.3f $east_x]

set sram_places [list \
  [lindex $banks 0] $core_x0 $core_y0 MY \
  [lindex $banks 1] $core_x0 [expr {$core_y0 + $bank_height}] MY \
  [lindex $banks 2] $east_x $core_y0 R0 \
  [lindex $banks 3] $east_x [expr {$core_y0 + $bank_height}] R0 \
  [lindex $simplex 0] $core_x0 [expr {$core_y0 + 2 * $bank_height}] MY]
foreach {name x y orientation} $sram_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Pin-edge keep-outs
# A placement halo of 2.16 um along each SRAM's pin edge keeps its M4 pins open for routing. Beyond
# it, and past the end caps of the rows, a soft blockage of 4.32 um keeps the global placer out,
# which leaves room for the hold buffers that the SRAM inputs need (about five per input) without a
# routing blockage. It is soft because a tap column can fall inside it.
set pin_halo 2.16
set end_cap_width 0.216
set hold_band 4.32
foreach {name x y orientation} $sram_places {
  set_macro_halo -macro_name $name -halo [list $pin_halo 0 0 0]
  set box [[$block findInst $name] getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$orientation eq "MY"} {
    set edge [expr {[$box xMax] / double($dbu)}]
    set band_x0 [expr {$edge + $pin_halo + $end_cap_width}]
    create_blockage -region [list $edge $y0 [expr {$edge + $pin_halo}] $y1]
    create_blockage -region [list $band_x0 $y0 [expr {$band_x0 + $hold_band}] $y1] -soft
  } else {
    set edge [expr {[$box xMin] / double($dbu)}]
    set band_x1 [expr {$edge - $pin_halo - $end_cap_width}]
    create_blockage -region [list [expr {$edge - $pin_halo}] $y0 $edge $y1]
    create_blockage -region [list [expr {$band_x1 - $hold_band}] $y0 $band_x1 $y1] -soft
  }
}

# Pins
# Every signal pin is on the north edge, which faces the spine at the top, on M5. The clock pin
# stands in the middle of that edge, where the top's tree ends.
set clock_x [expr {0.012 + round(($cluster_width / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer $pin_layer -location [list $clock_x $cluster_height] -pin_size {0.024 0.192} \
  -force_to_die_boundary
place_pins -ver_layers $pin_layer -hor_layers M4 -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude bottom:* \
  -group_pins [get_ports {query_valid query_data[*]}] \
  -group_pins [get_ports {result_valid result_data[*]}] \
  -group_pins [get_ports {hull_wr_valid hull_wr_addr[*] hull_wr_data[*]}]

# Taps
# Rows within the pin-edge halo of a SRAM are cut, so the end caps stand outside it and no row too
# short for a tap is left beside a SRAM.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $pin_halo -halo_width_y 0.54

# Power grid
source [file dirname [info script]]/pdn.tcl

# Scan flops
set swapped [scan_swap]
puts "floorplan: $swapped flops swapped to scan flops"
global_connect

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
report_design_area
puts "floorplan: plan utilization [format %.1f [plan_utilization]] %"
