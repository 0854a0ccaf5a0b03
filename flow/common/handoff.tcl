# Hand-off views of one level from its final database

set script [file normalize [info script]]
foreach name {LEVEL HANDOFF_DIR} {
  if {![info exists ::env($name)]} {
    error "handoff: $name is not set"
  }
}
set level $::env(LEVEL)
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set view_corners {SS TT FF}

# Corners of the session
# A mode's SDC is written with every corner loaded, so that its reference registers sit near the mean
# arrival at each of them. A timing view gets one corner, because a second one leaks into the view.
# The session that starts the others times nothing and reads no Liberty.
if {[info exists ::env(HANDOFF_MODE)]} {
  set ::env(CORNERS) $view_corners
} elseif {[info exists ::env(HANDOFF_CORNER)]} {
  set ::env(CORNERS) $::env(HANDOFF_CORNER)
} else {
  set ::settings_only 1
}
source [file dirname $script]/../$level/setup.tcl

# Constraints of one mode
# With the clock tree flagged built, the port budgets are written against a register clock pin near
# the mean arrival. Nothing of the sourced helper may be left in the file.
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  read_db $build_dir/5_final.odb
  source $platform/setRC.tcl
  foreach corner $corners {
    read_spef -corner [string tolower $corner] $build_dir/5_final.$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc [level_sdc $mode]

  set sdc_file $handoff_dir/$level.$mode.sdc
  write_sdc $sdc_file

  set file [open $sdc_file]
  set lines [split [read $file] \n]
  close $file
  set helper_lines [lsearch -all -inline -regexp $lines {^\s*(source|proc)\s|clock_arrival|mean_arrival}]
  if {[llength $helper_lines]} {
    error "handoff: $sdc_file is not plain SDC, [llength $helper_lines] lines source a file or call the\
      helper, first: [lindex $helper_lines 0]"
  }
  set port_delays [lsearch -all -inline -regexp $lines {^set_(input|output)_delay }]
  set unreferenced [lsearch -all -inline -not $port_delays {*-reference_pin*}]
  if {![llength $port_delays] || [llength $unreferenced]} {
    error "handoff: $sdc_file has [llength $port_delays] port delays, [llength $unreferenced] without a\
      reference pin, first: [lindex $unreferenced 0]"
  }

  # Mean arrivals, as comments for the chip team
  set file [open $sdc_file a]
  puts $file "# Mean clock arrival at the registers (ps), from which the port delays count"
  foreach clock [all_clocks] {
    foreach corner $corners {
      set arrival [mean_clock_arrival [get_name $clock] [string tolower $corner]]
      puts $file [format "# %s %s %.1f" [get_name $clock] $corner $arrival]
    }
  }
  close $file
  puts "handoff: $sdc_file, [llength $port_delays] port delays against the mean clock arrival"
  exit
}

# Timing view of one corner
# The top's own view, written as the cluster's is: functional constraints without port drivers, and
# the parasitics read again after them, because a port load set after a SPEF is timed wrongly until
# the SPEF is read once more.
if {[info exists ::env(HANDOFF_CORNER)]} {
  set corner $::env(HANDOFF_CORNER)
  set spef $build_dir/5_final.$corner.spef
  read_db $build_dir/5_final.odb
  source $platform/setRC.tcl
  read_spef $spef
  set ::views_without_drivers 1
  set ::clock_tree_built 1
  read_sdc [level_sdc func]
  read_spef $spef
  write_timing_model -library_name ${level}_$corner -cell_name $level $handoff_dir/${level}_$corner.lib
  exit
}

# Sessions by mode and corner
file mkdir $handoff_dir
set modes {func shift}
set expected {}
foreach mode $modes {
  set ::env(HANDOFF_MODE) $mode
  exec [info nameofexecutable] -exit -no_init $script >@ stdout 2>@ stderr
  unset ::env(HANDOFF_MODE)
  lappend expected $handoff_dir/$level.$mode.sdc
}
if {$level eq "gjk_top"} {
  foreach corner $view_corners {
    set ::env(HANDOFF_CORNER) $corner
    exec [info nameofexecutable] -exit -no_init $script >@ stdout 2>@ stderr
    unset ::env(HANDOFF_CORNER)
    lappend expected $handoff_dir/${level}_$corner.lib
  }
}

read_db $build_dir/5_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Pin table
# Signal pins only, one row for each shape, sorted by name. The supply pins are in the LEF abstract.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edges {}
      if {[$box yMax] >= [$die yMax]} {
        lappend edges north
      }
      if {[$box yMin] <= [$die yMin]} {
        lappend edges south
      }
      if {[$box xMax] >= [$die xMax]} {
        lappend edges east
      }
      if {[$box xMin] <= [$die xMin]} {
        lappend edges west
      }
      set edge [expr {[llength $edges] ? [join $edges ""] : "inside"}]
      set rectangle [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {double($value) / $dbu}]
      }]
      lappend rows [list $name $direction [[$box getTechLayer] getName] $edge {*}$rectangle]
      incr shapes
    }
  }
  if {$shapes == 0} {
    error "handoff: pin $name has no shape in $build_dir/5_final.odb"
  }
}

set pins_file $handoff_dir/$level.pins.txt
set file [open $pins_file w]
puts $file "# $level pins, $revision revision, from $build_dir/5_final.odb, rectangles in um"
puts $file "# die [format {%.3f %.3f %.3f %.3f} {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] \
  [$die yMax]] {expr {double($value) / $dbu}}]]"
set columns "%-22s %-9s %-5s %-9s %10s %10s %10s %10s"
puts $file [format $columns name direction layer edge x1 y1 x2 y2]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $file [format $columns {*}$row]
}
close $file
puts "handoff: $pins_file, [llength $rows] pin shapes"
lappend expected $pins_file

# Top abstract
if {$level eq "gjk_top"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
  lappend expected $handoff_dir/$level.lef
}

foreach path $expected {
  if {![file exists $path] || [file size $path] == 0} {
    error "handoff: $path was not written"
  }
}
puts "handoff: [llength $expected] files in $handoff_dir"
