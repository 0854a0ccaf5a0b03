# Cluster final database, GDS, parasitics and timing by mode and corner

set script [file normalize [info script]]
if {[info exists ::env(FINAL_MODE)]} {
  set ::env(CORNERS) $::env(FINAL_CORNER)
}
source [file dirname $script]/setup.tcl

# Timing of one mode at one corner
if {[info exists ::env(FINAL_MODE)]} {
  set mode $::env(FINAL_MODE)
  set corner $::env(FINAL_CORNER)
  set prefix $build_dir/reports/5_final_${mode}_$corner
  read_db $build_dir/5_final.odb
  set ::clock_tree_built 1
  read_sdc [level_sdc $mode]
  read_spef $build_dir/5_final.$corner.spef

  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > ${prefix}_checks.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> ${prefix}_checks.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
  set file [open ${prefix}_slack.rpt w]
  foreach channel [list stdout $file] {
    puts $channel [format "%s %s setup: wns %.1f tns %.1f worst %.1f ps" $mode $corner \
      [worst_negative_slack -max] [total_negative_slack -max] [worst_slack -max]]
    puts $channel [format "%s %s hold:  wns %.1f tns %.1f worst %.1f ps" $mode $corner \
      [worst_negative_slack -min] [total_negative_slack -min] [worst_slack -min]]
  }
  close $file
  report_clock_latency > ${prefix}_clock.rpt
  report_clock_sinks ${prefix}_clock.rpt 230 40
  exit
}

# The low-power revision finishes from its leakage recovery, every other from the ECO.
read_db $build_dir/[expr {$revision eq "lp" ? "4_leakage" : "4_eco"}].odb

# Final database and netlist
# The netlist leaves out taps and fill, which have no function.
check_placement -verbose
write_db $build_dir/5_final.odb
write_def $build_dir/5_final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/5_final.v

# GDS
# KLayout streams the DEF with the platform's layer map and merges the kit's cell layouts. The
# SRAMs have no layout in the kit and stay empty cells, as black boxes for the decks.
set gds_layouts [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
if {$revision eq "lp"} {
  lappend gds_layouts $platform/gds/asap7sc7p5t_28_R_220121a.gds
}
exec klayout -zz -r $flow_dir/common/gds_merge.py -rd def_file=$build_dir/5_final.def -rd top=$level \
  -rd out=$build_dir/5_final.gds -rd tech=$platform/KLayout/asap7.lyt -rd lefs=$lef_files \
  -rd layouts=$gds_layouts -rd empty=fakeram.* >@ stdout 2>@ stderr

# Parasitics
# One file a corner, from the open extractor as in sign-off. The kit's extraction rules hold a
# single model, so the files agree today.
set spef [extract_open 5_final]
foreach corner {SS TT FF} {
  file copy -force $spef $build_dir/5_final.$corner.spef
}

# Timing by mode and corner
# Setup at SS, hold at SS and FF. Each mode and corner gets a session of its own, as in sign-off:
# this script again, with FINAL_MODE and FINAL_CORNER set.
foreach mode {func shift} {
  foreach corner {SS FF} {
    set ::env(FINAL_MODE) $mode
    set ::env(FINAL_CORNER) $corner
    exec [info nameofexecutable] -exit -no_init $script >@ stdout 2>@ stderr
  }
}
