# Top floorplan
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
initialize_floorplan -die_area $top_die -core_area $top_core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clusters by master
# Placed in index order from the southwest corner, south row R0, north row MX, so every pin edge
# faces the spine.
set clusters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gjk_cluster"} {
    if {![regexp {cluster\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "floorplan: cannot tell the index of cluster [$inst getName]"
    }
    lappend clusters [list $index [$inst getName]]
  }
}
if {[llength $clusters] != 8} {
  error "floorplan: expected 8 clusters, found [llength $clusters]"
}
foreach entry [lsort -integer -index 0 $clusters] {
  lassign $entry index name
  lassign [lindex $cluster_origins $index] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Rows
# Top cells go only into the west column and the spine, so the rows of the full core are replaced
# by rows in those two areas. The channels between cluster columns get none.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set west_sites [expr {round($west_column_width * $dbu) / $site_width}]
set top_sites [expr {round([lindex $top_die 2] * $dbu) / $site_width}]
set cluster_rows [expr {round($cluster_height * $dbu) / $row_height}]
set spine_rows [expr {round($spine_height * $dbu) / $row_height}]
set total_rows [expr {round([lindex $top_die 3] * $dbu) / $row_height}]
for {set row 0} {$row < $total_rows} {incr row} {
  set y [expr {$row * $row_height}]
  set orientation [expr {$row % 2 ? "MX" : "R0"}]
  if {$row >= $cluster_rows && $row < $cluster_rows + $spine_rows} {
    set sites $top_sites
  } else {
    set sites $west_sites
  }
  odb::dbRow_create $block ROW_$row $site 0 $y $orientation HORIZONTAL $sites $site_width
}

# Channel blockages
# The vertical channels between cluster columns stay plain: no cells, over both cluster rows.
foreach column {1 2 3} {
  set x1 [lindex $cluster_origins $column 0]
  set x0 [expr {$x1 - $channel_width}]
  create_blockage -region [list $x0 0 $x1 $cluster_height]
  create_blockage -region [list $x0 $spine_top $x1 [lindex $top_die 3]]
}

# Taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Power grid
source [file dirname [info script]]/pdn.tcl

# Pins
# clk and rst_n stand on the west edge next to the southwest corner, where the SoC clock spine
# ends. Query, result and ring input take the rest of the west edge, the hull load and then scan
# the south edge under the west column, and the ring output the east edge beside the spine. All
# south pins lie in the western 90% of the edge, and every position counts from the southwest
# corner. The narrow revision reads the base revision's pin file (BASE_PINS), so its west and
# south pins keep their coordinates and its east pins their heights on the moved edge; the 900 MHz
# grade reads it too, on the base outline, so every pin keeps its place.
set east_x [expr {round([lindex $top_die 2] * $dbu)}]

# One pin from the pin file, in database units; east pins count from the east edge.
proc restore_pin {name layer anchor status x0 y0 x1 y1} {
  if {$anchor eq "east"} {
    set x0 [expr {$::east_x + $x0}]
    set x1 [expr {$::east_x + $x1}]
  }
  set port [$::block findBTerm $name]
  foreach old [$port getBPins] {
    odb::dbBPin_destroy $old
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1
  $pin setPlacementStatus $status
}

if {$revision ne "base"} {
  set base_pins [file dirname $build_dir]/gjk_top/pins.tcl
  if {[info exists ::env(BASE_PINS)]} {
    set base_pins $::env(BASE_PINS)
  }
  source $base_pins
} else {
  place_pin -pin_name clk -layer $horizontal_pin_layer -location {0 1.04} -pin_size {0.192 0.032} \
    -force_to_die_boundary
  place_pin -pin_name rst_n -layer $horizontal_pin_layer -location {0 1.552} -pin_size {0.192 0.032} \
    -force_to_die_boundary
  set hull_end [expr {0.6 * $west_column_width}]
  set_io_pin_constraint -pin_names [get_ports {query_* result_* ring_clk ring_rst_n ring_in_*}] \
    -region left:3-[lindex $top_die 3]
  set_io_pin_constraint -pin_names [get_ports {hull_wr_*}] -region bottom:1-$hull_end
  set_io_pin_constraint -pin_names [get_ports {scan_*}] \
    -region bottom:$hull_end-[expr {$west_column_width - 1}]
  set_io_pin_constraint -pin_names [get_ports {ring_out_*}] \
    -region right:[expr {$spine_bottom + 1}]-[expr {$spine_top - 1}]
  place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -min_distance 2 \
    -min_distance_in_tracks -exclude top:*

  # Pin file for the narrow revision
  # Every pin's shape in database units, east pins against the east edge.
  set file [open $build_dir/pins.tcl w]
  puts $file "# Top pin shapes of the base revision, written by its floorplan"
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set anchor origin
    if {[$box xMax] >= $east_x} {
      set anchor east
      set shape [list [expr {[$box xMin] - $east_x}] [$box yMin] [expr {[$box xMax] - $east_x}] [$box yMax]]
    }
    set status [[lindex [$port getBPins] 0] getPlacementStatus]
    puts $file "restore_pin {[$port getName]} $layer $anchor $status $shape"
  }
  close $file
}

# Scan flops
set swapped [scan_swap]
puts "floorplan: $swapped flops swapped to scan flops"
global_connect

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
report_design_area
