# Top settings shared by every stage

set level gjk_top
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/outlines.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/hold.tcl

set build_dir build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
file mkdir $build_dir/reports $build_dir/logs

set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

set mode_sdc constraints/$level.func.sdc
if {[info exists ::env(MODE_SDC)]} {
  set mode_sdc $::env(MODE_SDC)
}

# Constraints of a mode: the 900 MHz grade reads its own where they differ from the 800 MHz part's.
proc level_sdc {mode} {
  set grade constraints/$::level-900.$mode.sdc
  if {$::revision eq "900" && [file exists $grade]} {
    return $grade
  }
  return constraints/$::level.$mode.sdc
}

set netlist $build_dir/synth/synth.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}

# Cluster views
# The abstract and timing views that the cluster's flow writes from its placed database.
set cluster_dir [file dirname $build_dir]/gjk_cluster
if {[info exists ::env(CLUSTER_DIR)]} {
  set cluster_dir $::env(CLUSTER_DIR)
}
set cluster_views $cluster_dir/views

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $cluster_views/gjk_cluster.lef]
# The low-power revision takes cells with margin back to RVT after routing.
if {$revision eq "lp"} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
}

# Timing corners
# A session that only reads the settings (the floorplan check) sets ::settings_only first.
if {![info exists ::settings_only]} {
  # Setup is repaired at SS and hold at SS and FF together. A timing view is written with one corner
  # loaded (CORNERS=TT, for example), because a second corner leaks into the view.
  set corners {SS FF}
  if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
  }
  set corner_dates [dict create AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120]
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach vt [expr {$revision eq "lp" ? {LVT SLVT RVT} : {LVT SLVT}}] {
      dict for {group date} $corner_dates {
        set lib $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
        if {![file exists $lib]} {
          set lib $lib.gz
        }
        read_liberty -corner [string tolower $corner] $lib
      }
    }

    read_liberty -corner [string tolower $corner] $cluster_views/gjk_cluster_$corner.lib
  }
  set timing_corner [string tolower [lindex $corners 0]]

  # Cells left out
  # Flops and clock buffers stay LVT. SLVT is freed for data cells only when LVT repair falls short.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4* *_ASAP7_75t_SL}
  set slvt_data_cells {*_ASAP7_75t_SL}
  if {$revision eq "lp"} {
    set_dont_use {*_ASAP7_75t_R}
  }
}

# Hold guard at the clk inputs of the 900 MHz grade
# Flat timing across both levels counts the port budgets from the mean clock arrival over every
# register, the clusters' included. In the grade that mean lies about 19 ps before the mean over the
# top's own registers, which this session and sign-off use, at FF, so the query inputs met hold here
# and missed it by 2 ps flat. The grade's repairs therefore see the minimum input delay of these
# inputs 20 ps earlier. This holds in the flow only: the constraints are not changed.
proc guard_port_hold {} {
  if {$::revision ne "900"} {
    return
  }
  source /opt/signoff/sdc.tcl
  set inputs [get_ports {query_valid query_data[*] result_ready hull_wr_valid hull_wr_addr[*] hull_wr_data[*]}]
  set_input_delay {*}[at_mean_arrival clk] -min -20 $inputs
  puts "guard_port_hold: hold at [llength $inputs] clk inputs repaired with 20 ps in hand"
}

set tap_cell TAPCELL_ASAP7_75t_L

# Layers
# Signals up to M7, which runs vertically over the clusters; power on M7 to M9.
set signal_layers M2-M7
set clock_layers M4-M7
set horizontal_pin_layer M6
set vertical_pin_layer M5

# Scan chains of the top's own flops, by clock
# The clusters' chains pass straight through scan_in[15:0] and scan_out[15:0].
set scan_chains [dict create clk {16} ring_clk {17}]
