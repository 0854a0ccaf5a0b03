# Cluster routing and fill
source [file dirname [info script]]/setup.tcl

read_db $build_dir/3_cts.odb
set ::clock_tree_built 1
read_sdc $mode_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
# M2 keeps half its tracks for the cells' pin access and M3 a quarter for the vias down to them.
# The upper layers keep a tenth: with 0.3 on M3 and 0.15 above, two edges in the Johnson unit's
# datapath ended over the reduced capacity.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M6 0.1
global_route -guide_file $build_dir/4_route.guide \
  -congestion_report_file $build_dir/reports/4_route_congestion.rpt -verbose

# Repair on global routes
# Hold gets 6 ps over the target, because hold inside the cluster reads a few ps worse in flat
# timing across both levels than in the cluster alone, and the low-power cluster's outputs more
# (guard_port_hold).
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

# Detailed route
# Signals stay on M2 to M6, with pins on M5 and supply on M6.
set drc_report $build_dir/reports/4_route_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $drc_report -verbose 1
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
