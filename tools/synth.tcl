# gatesyn script: synthesis of one level at the slow corner, run as `gatesyn tools/synth.tcl LEVEL`

set level [lindex $argv 0]
if {$level ni {gjk_cluster gjk_top}} {
  error "synth.tcl: give the level, gjk_cluster or gjk_top"
}

set build_dir build/$level
if {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne ""} {
  set build_dir $::env(BUILD_DIR)
}
set out_dir $build_dir/synth
file mkdir $out_dir

set threads 2
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# source list
# The level's design file lists the sources when it exists; otherwise every file in rtl/, package
# first. DESIGN names another design file of the level (designs/DESIGN.json), such as the patched
# sources of a metal-only revision. A copy of the package with other sizes (GJK_PKG) takes the place
# of rtl/gjk_pkg.sv.
source scripts/design_files.tcl
set design $level
if {[info exists ::env(DESIGN)] && $::env(DESIGN) ne ""} {
  set design $::env(DESIGN)
}
set sources [design_sources $design rtl]
set include_dirs [design_sources $design inc]
if {[info exists ::env(GJK_PKG)] && $::env(GJK_PKG) ne ""} {
  set sources [lmap source $sources {expr {$source eq "rtl/gjk_pkg.sv" ? $::env(GJK_PKG) : $source}}]
}
if {![llength $sources]} {
  error "synth.tcl: no sources for $design"
}

# libraries
# LVT cells at SS only, since SLVT is a repair choice of layout. The SRAM views come last because the
# first file sets the units (ps, fF).
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty_files [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/fakeram_256x64.lib \
  $lib_dir/fakeram7_128x64.lib]
read_liberty $liberty_files

# cells left to layout
# Flops map to DFFHQNx1 to x3 only, which layout swaps for SDFH scan flops. DFFHQx4 has no scan twin,
# and falling-edge flops, latches and scan flops are not wanted here. DFFASRHQNx1 stays for the reset
# synchronizers. The platform's bar on the smallest sizes (xp) holds here too, so that layout repairs
# with the same cells.
set_dont_use [list DFFHQx4_* DFFLQ* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*]

# registers and hierarchy
# Registers keep their names, stored polarity and equal copies, so that the sign-off comparison with
# the RTL and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [dict get {gjk_cluster rst_n gjk_top {rst_n ring_rst_n}} $level]
set read_options [list -top $level]
foreach include_dir $include_dirs {
  lappend read_options -include $include_dir
}
if {$level eq "gjk_top"} {
  lappend read_options -blackbox gjk_cluster
}
read_rtl {*}$read_options $sources

# constraints
# The level's functional constraints, or those that SDC names (a speed grade's).
set sdc_file constraints/$level.func.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc_file $::env(SDC)
}
read_sdc -read_dir /opt/signoff $sdc_file

# clock gates
# Instantiated clock gates stay even where their enable is constant.
# Registers are not cells yet and are named with a tag after '$_', so only instances are asked.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  if {![string match {*$_*} [get_full_name $cell]] && [string match ICG* [get_property $cell ref_name]]} {
    lappend clock_gates $cell
  }
}
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages

# results
write_netlist $out_dir/synth.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 10 -format end > $out_dir/endpoints.rpt
report_checks -path_count 1 > $out_dir/worst_path.rpt

# cell counts
# Logic cells leave out buffers and tie cells, as sign-off counts them. Macros and black boxes are not cells.
set counts [dict create cells 0 logic 0 flops 0 buffers 0 inverters 0 ties 0 clock_gates 0 macros 0]
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set reference [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [string match fakeram* $reference] || $reference eq "gjk_cluster"} {
    dict incr counts macros
    if {$reference ne "gjk_cluster"} {
      set macro_area [expr {$macro_area + [get_property $cell area]}]
    }
    continue
  }
  dict incr counts cells
  set area [expr {$area + [get_property $cell area]}]
  if {[string match DFF* $reference] || [string match SDF* $reference]} {
    dict incr counts flops
  } elseif {[string match ICG* $reference]} {
    dict incr counts clock_gates
  } elseif {[string match TIE* $reference]} {
    dict incr counts ties
    continue
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
    continue
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  }
  dict incr counts logic
}
set channel [open $out_dir/cell_counts.rpt w]
puts $channel "level        $level"
dict for {name value} $counts {
  puts $channel [format "%-12s %d" $name $value]
}
puts $channel [format "%-12s %.2f um2" area $area]
puts $channel [format "%-12s %.2f um2" macro_area $macro_area]
puts $channel [format "%-12s %.1f ps (ideal clocks, wires by fanout)" worst_slack [worst_slack -max]]
close $channel
