# Top placement, scan stitching and repair
source [file dirname [info script]]/setup.tcl

read_db $build_dir/1_floorplan.odb
read_sdc $mode_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan chains of the base revision
# The narrow revision keeps the base revision's chains (SCAN_ORDER), so its scan patterns and its
# netlist stay those of the base. They are wired before global placement, so that the placer keeps
# each flop near its neighbours on the chain.
set scan_order_in ""
if {[info exists ::env(SCAN_ORDER)]} {
  set scan_order_in $::env(SCAN_ORDER)
  scan_stitch $scan_chains 5.4 $build_dir/reports/2_place_scan.rpt $build_dir/scan_order.txt $scan_order_in
}

# Global placement
# The target density is 0.65, or ten points over the cells' share of the free rows where that is
# higher. Timing-driven where it converges; the plain placer is the fallback. Top cells have rows
# only in the west column and the spine.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + double([$box dx]) * [$box dy]}]
}
set density [format %.2f [expr {min(0.95, max(0.65, $cell_area / $free_area + 0.10))}]]
if {[catch {global_placement -timing_driven -density $density} message]} {
  puts "place: timing-driven placement failed ($message), placing by wire length"
  global_placement -density $density
}

# Scan chains
# Stitched by location now that the flops have places; chains never mix clocks.
if {$scan_order_in eq ""} {
  scan_stitch $scan_chains 5.4 $build_dir/reports/2_place_scan.rpt $build_dir/scan_order.txt
}

# Spare cells
# Two columns by eighteen rows of groups in the west column and seventeen by two in the spine east
# of it, the same count in both revisions, so that every cell lies within about 15 um of a group's
# centre. They come after the chains, which they do not join.
source $flow_dir/common/spares.tcl
set spare_regions [list \
  [list 0 0 $west_column_width [lindex $top_die 3]] \
  [list $west_column_width $spine_bottom [lindex $top_die 2] $spine_top]]
place_spare_groups $spare_regions {{2 18} {17 2}} clk
global_connect

# Port buffers
# Every port that switches gets a buffer of its own beside the pin, so that its load and drive are
# the buffer's whatever the logic behind it becomes.
buffer_ports -inputs -outputs

# Inputs without a buffer
# buffer_ports passes over some inputs (ring_rst_n among them), and setup repair can take a port
# buffer out again (query_valid in the narrow revision), so any input other than a clock that
# meets logic directly gets its buffer here, once after buffer_ports and once after setup repair.
proc buffer_open_inputs {} {
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {clk ring_clk}} {
      continue
    }
    set net [get_nets -of_objects $port]
    set unbuffered 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set unbuffered 1
      }
    }
    if {$unbuffered} {
      insert_buffer -net [get_full_name $net] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name [string map {[ _ ] _} $name]_port_buffer -net_name [string map {[ _ ] _} $name]_buffered
      puts "place: buffer added at input $name"
    }
  }
}
buffer_open_inputs

# Electrical repair
# scan_en reaches every scan flop and clock gate unregistered and needs a buffer tree. Repair
# builds one from the fanout limit, but passes over a net held by case analysis, so the case
# value is lifted for this step and the constraints are read again after it.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc $mode_sdc
set scan_enable_fanout [llength [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]]
puts "place: scan_en drives $scan_enable_fanout pins after repair"

# Setup repair
# LVT first; SLVT is freed for data cells only if LVT leaves negative slack.
estimate_parasitics -placement
repair_timing -setup
estimate_parasitics -placement
if {[worst_slack -max] < 0} {
  puts "place: freeing SLVT for data cells"
  unset_dont_use $slvt_data_cells
  set_dont_use {*SDFH*_ASAP7_75t_SL DFFH*_ASAP7_75t_SL ICG*_ASAP7_75t_SL BUFx*f_ASAP7_75t_SL}
  repair_timing -setup
}

# Port buffers stay
# Timing repair after the tree removed the buffer of the ring reset pin, whose only loads are the
# two flops of its synchronizer, so the buffer at every input pin is kept from here on.
buffer_open_inputs
foreach port [get_ports -filter "direction == input"] {
  foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
      set_dont_touch $cell
    }
  }
}

# Detailed placement
detailed_placement
check_placement -verbose
lassign [spare_coverage] groups cells farthest
puts [format "place: %d spare groups, farthest of %d cells %.1f um from a group" $groups $cells $farthest]
estimate_parasitics -placement
report_stage $build_dir 2_place

write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def
save_picture $build_dir/2_place.def $build_dir/reports/2_place.png $lef_files
