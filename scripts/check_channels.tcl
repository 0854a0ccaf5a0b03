# Width and contents of every plain channel between cluster columns of the placed top, run in OpenROAD
#   BUILD_DIR=.. CLUSTER_DIR=.. DEF=TOP.def openroad -no_init -exit scripts/check_channels.tcl

# The plan's limit: plain vertical channels of at most 12 um, with no rows and no cells.
set channel_limit 12.0
set failures {}

if {[catch {
  set ::settings_only 1
  source flow/gjk_top/setup.tcl
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $::env(DEF)
} message]} {
  puts "check_channels: FAIL could not read the top: $message"
  exit 2
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cluster columns and rows of clusters
set columns {}
set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gjk_cluster"} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set columns [lsort -unique -integer -index 0 $columns]
set bands [lsort -unique -integer -index 0 $bands]
if {[llength $columns] != 4 || [llength $bands] != 2} {
  puts "check_channels: FAIL the clusters stand in [llength $columns] columns and [llength $bands] rows, not 4 and 2"
  exit 1
}

# Channels
# A channel is the gap between two neighbouring columns over the height of one row of clusters,
# so the top has six. Anything that overlaps it counts, even partly.
for {set index 1} {$index < 4} {incr index} {
  set x0 [lindex $columns [expr {$index - 1}] 1]
  set x1 [lindex $columns $index 0]
  set width [expr {double($x1 - $x0) / $dbu}]
  foreach band $bands row_name {south north} {
    lassign $band y0 y1
    set rows 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr rows
      }
    }
    set cells {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "NONE"
          && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend cells [$inst getName]
      }
    }
    set line [format "channel %d %s: %.3f um wide, %d rows, %d cells" $index $row_name $width $rows [llength $cells]]
    if {$width > $channel_limit} {
      lappend failures "$line; wider than the plan's $channel_limit um"
    } elseif {$rows > 0 || [llength $cells] > 0} {
      set first [expr {[llength $cells] > 0 ? " (first cell [lindex $cells 0])" : ""}]
      lappend failures "$line; a plain channel holds no rows and no cells$first"
    } else {
      puts "check_channels: $line"
    }
  }
}

if {[llength $failures] > 0} {
  foreach line $failures {
    puts "check_channels: FAIL $line"
  }
  exit 1
}
puts "check_channels: PASS"
exit 0
