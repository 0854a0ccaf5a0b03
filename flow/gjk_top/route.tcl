# Top routing and fill
source [file dirname [info script]]/setup.tcl

read_db $build_dir/3_cts.odb
set ::clock_tree_built 1
read_sdc $mode_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M7
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
# The clusters block M1 to M6 over their whole outline, so top signals cross them on M7 alone and
# every horizontal bus runs in the spine or the west column. M4 and M6 carry those buses and keep
# no reserve: with 0.15 on them, 0.3 on M3 and 0.5 on M2, 75 gcell edges of the spine's lower half
# ended over the reduced capacity, with tracks to spare on each. M2 and M3 keep a quarter for pin
# access.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0.1

# Clock trunk ahead of the signals
# In the 900 MHz grade and the low-power top the trunk's long runs keep to M6 and M7, and the
# drops to the cluster clk pins, which are on M5, use M5 to M7. The trunk is routed alone first and
# planned at the default width. A wide M6 wire can't pass the supply vias under the spine's M7
# straps, so the global router, which counts the full width, sent it down to M2 at every strap. The
# detailed router lays the wide rule and narrows the wire only across the straps.
set first_nets {}
if {$revision in {900 lp}} {
  set trunk_runs {clock_trunk_port_net clock_trunk_north_net clock_trunk_root_net}
  set trunk_drops {}
  for {set column 0} {$column < 4} {incr column} {
    lappend trunk_drops clock_tree_column_${column}_net
  }
  set trunk_nets [concat $trunk_runs $trunk_drops]
  set_net_routing -layers M6-M7 [get_nets $trunk_runs]
  set_net_routing -layers M5-M7 [get_nets $trunk_drops]
  create_ndr -name clock_trunk_plan -spacing {M6 0.064 M7 0.064}
  foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk_plan -net $name
  }
  set_nets_to_route $trunk_nets
  global_route -guide_file $build_dir/4_route_trunk.guide
  foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
  }

  # The list of nets to route only grows, so the full route below takes the trunk again. Its
  # guides are put back from the first pass before the detailed route.
  set signal_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getName] ni $trunk_nets} {
      lappend signal_nets [$net getName]
    }
  }
  set_nets_to_route $signal_nets
  set first_nets [list -first_nets $trunk_nets]
}

global_route -guide_file $build_dir/4_route.guide \
  -congestion_report_file $build_dir/reports/4_route_congestion.rpt -verbose

# Repair on global routes
# Hold gets 6 ps over the target, as in the cluster, and the grade's clk inputs more (guard_port_hold).
estimate_parasitics -global_routing
report_stage $build_dir 4_route_global
guard_port_hold
global_route -start_incremental
repair_design
# In the 900 MHz grade and the low-power revision, scan_en's buffer tree, which repair passes over
# while case analysis holds the net, is repaired on global routes as well: a branch that
# placement's repair left at 0.34 ns of slew broke the 0.32 ns limit of its scan flops at SS.
if {$revision in {900 lp}} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  read_sdc $mode_sdc
  guard_port_hold
}
repair_timing -setup -setup_margin 10
repair_hold -hold_margin 6
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_wns
report_worst_slack -min

# Antennas
# The kit's technology LEF has no antenna rules and no diode cell, so the check normally finds
# nothing. Any violation is bridged in metal.
set antenna_violations [check_antennas -report_file $build_dir/reports/4_route_antenna.rpt]
puts "route: $antenna_violations antenna violations on global routes"
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
}

# Decap and filler
source $flow_dir/common/fill.tcl
place_decap
check_placement -verbose

# Trunk guides of its own
# Guide files are read whole, so the trunk's sections replace those of the full route in a copy.
proc guide_sections {path} {
  set file [open $path]
  set sections [dict create]
  set name ""
  foreach line [split [read $file] \n] {
    if {$name eq ""} {
      set name [string trim $line]
      set body {}
    } else {
      lappend body $line
      if {[string trim $line] eq ")"} {
        dict set sections $name $body
        set name ""
      }
    }
  }
  close $file
  return $sections
}

if {$revision in {900 lp}} {
  write_guides $build_dir/4_route_signal.guide
  set sections [dict merge [guide_sections $build_dir/4_route_signal.guide] \
    [guide_sections $build_dir/4_route_trunk.guide]]
  set file [open $build_dir/4_route_merged.guide w]
  dict for {name body} $sections {
    puts $file $name
    puts $file [join $body \n]
  }
  close $file
  read_guides $build_dir/4_route_merged.guide
}

# Detailed route
# Signals stay on M2 to M7, with M8 and M9 left to the supply.
set drc_report $build_dir/reports/4_route_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1 \
  {*}$first_nets
set file [open $drc_report]
set violations [regexp -all {violation type:} [read $file]]
close $file
puts "route: $violations detailed route violations"
check_placement -verbose

# Database before extraction
# Extraction drops the router's patches, so the database and DEF are written first.
write_db $build_dir/4_route.odb
write_def $build_dir/4_route.def

# Timing on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage $build_dir 4_route
