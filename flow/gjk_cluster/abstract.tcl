# Cluster abstract and timing views for the top
# Each corner's view is written in a session of its own, because a second corner loaded into the
# same session leaks its clock-to-output into the view. Without VIEW_CORNER the script starts one
# session per corner and the last of them writes the LEF.

set script [file normalize [info script]]
if {![info exists ::env(VIEW_CORNER)]} {
  foreach corner {FF TT SS} {
    set ::env(VIEW_CORNER) $corner
    set ::env(CORNERS) $corner
    exec [info nameofexecutable] -exit -no_init $script >@ stdout 2>@ stderr
  }
  exit
}
set view_corner $::env(VIEW_CORNER)

source [file dirname $script]/setup.tcl
set views_dir $build_dir/views
file mkdir $views_dir

# Source database
# The latest stage present, unless ABSTRACT_STAGE names one.
set stage ""
foreach candidate {5_final 4_eco 4_route 3_cts 2_place} {
  if {$stage eq "" && [file exists $build_dir/$candidate.odb]} {
    set stage $candidate
  }
}
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set stage $::env(ABSTRACT_STAGE)
}
if {$stage eq ""} {
  error "abstract: no placed database in $build_dir"
}
read_db $build_dir/$stage.odb
puts "abstract: $view_corner view from $stage"

# Constraints without port drivers
# A driving cell on the clock port would be counted into every arc of the view.
set ::views_without_drivers 1
if {$stage ne "2_place"} {
  set ::clock_tree_built 1
}
read_sdc $mode_sdc
source $platform/setRC.tcl
if {$stage eq "5_final"} {
  read_spef $build_dir/5_final.$view_corner.spef
} elseif {$stage in {4_route 4_eco}} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$view_corner -cell_name $level $views_dir/${level}_$view_corner.lib
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
