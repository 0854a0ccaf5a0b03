# Cluster settings shared by every stage

set level gjk_cluster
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

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram7_128x64.lef]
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

    # The SRAMs have a typical view only, derated in the constraints.
    read_liberty -corner [string tolower $corner] $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner [string tolower $corner] $platform/lib/NLDM/fakeram7_128x64.lib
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

# Hold guard at the outputs of the grade's and the low-power cluster
# The output budgets count from the mean clock arrival at the cluster's registers, with a minimum
# output delay of 0, but flat timing across both levels finds the top's result registers clocked up
# to 42 ps later. With hold repaired by delay cells and the chains stitched along the tree, no
# repair padded those outputs any more: flat hold missed by 0.5 ps at FF from result_data_q[59] of
# the low-power cluster[6], where the cluster's timing views read 50 ps of slack at the top, and
# the grade's worst flat hold fell from 8.1 to 6.7 ps on the same kind of path. These revisions'
# repairs therefore see the minimum output delay of every output 20 ps later. This holds in the
# flow only: the constraints are not changed.
proc guard_port_hold {} {
  if {!$::area_recovery} {
    return
  }
  source /opt/signoff/sdc.tcl
  set outputs [all_outputs]
  set_output_delay {*}[at_mean_arrival clk] -min -20 $outputs
  puts "guard_port_hold: hold at [llength $outputs] outputs repaired with 20 ps in hand"
}

set tap_cell TAPCELL_ASAP7_75t_L

# Layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5

# Scan chains, by clock: ports scan_in[i] and scan_out[i]
set scan_chains [dict create clk {0 1}]
