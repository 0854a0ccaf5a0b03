# Table of SRAM clock edges and enabled cycles from two bench logs with tests/lp/enable_counts.sv bound in, one
# of the base revision and one of the low-power revision, for cluster 0 and for all eight clusters.
# Fails unless both runs pass, cover the same window and enable every SRAM in the same cycles.
# Usage: tclsh tests/lp/enable_table.tcl BASE.log LP.log

lassign $argv base_log lp_log
set failed 0

proc fail {message} {
  global failed
  puts "enable_counts: FAIL $message"
  set failed 1
}

# counts of each cluster and SRAM, and the window, of one log
proc read_log {path revision} {
  global counts window
  set channel [open $path r]
  set text [read $channel]
  close $channel
  if {![regexp -line {^BENCH PASS} $text] || [regexp {BENCH FAIL} $text]} {
    fail "the $revision run did not pass ($path)"
  }
  foreach figure {steady_start_ns steady_end_ns} {
    if {![regexp -line "^FIGURE $figure (\\S+)" $text -> value]} {
      fail "the $revision run printed no $figure"
      set value ?
    }
    lappend window($revision) $value
  }
  set pattern {^enable_counts: \S*cluster\[(\d)\]\S* (\S+) cycles (\d+) (\d+) edges (\d+) (\d+) enabled (\d+) (\d+) unenabled_edges (\d+) (\d+) unknown_edges (\d+)$}
  set lines 0
  foreach {-> cluster macro cycles_run cycles_window edges_run edges_window enabled_run enabled_window \
      unenabled_run unenabled_window unknown} [regexp -all -line -inline $pattern $text] {
    foreach {span cycles edges enabled unenabled} [list run $cycles_run $edges_run $enabled_run $unenabled_run \
        window $cycles_window $edges_window $enabled_window $unenabled_window] {
      set counts($revision,$cluster,$macro,$span) [list $cycles $edges $enabled $unenabled]
    }
    set counts($revision,$cluster,$macro,unknown) $unknown
    incr lines
  }
  if {$lines != 40} {
    fail "the $revision run gave $lines lines of counts, 40 expected"
  }
}

read_log $base_log base
read_log $lp_log lp
if {$failed} {
  exit 1
}
if {$window(base) ne $window(lp)} {
  fail "the windows differ: $window(base) ns in base, $window(lp) ns in low-power"
}

set macros {bank0 bank1 bank2 bank3 simplex}
set clusters {0 1 2 3 4 5 6 7}
foreach macro $macros {
  foreach cluster $clusters {
    foreach span {run window} {
      set base_enabled [lindex $counts(base,$cluster,$macro,$span) 2]
      set lp_enabled [lindex $counts(lp,$cluster,$macro,$span) 2]
      if {$base_enabled != $lp_enabled} {
        fail "cluster $cluster $macro ($span): $base_enabled enabled cycles in base, $lp_enabled in low-power"
      }
    }
  }
}

# Sums one field (0 cycles, 1 edges, 2 enabled, 3 unenabled edges) of a revision over the clusters given.
proc total {revision cluster_list macro span field} {
  global counts
  set sum 0
  foreach cluster $cluster_list {
    incr sum [lindex $counts($revision,$cluster,$macro,$span) $field]
  }
  return $sum
}

# table
lassign $window(lp) start end
puts "enable_counts: workload window $start to $end ns"
set format "%-8s %-10s %-7s %10s %10s %10s %10s %9s %7s"
puts [format $format macro clusters span "clk cycles" "lp edges" "ce (base)" "ce (lp)" "refused" "edges %"]
foreach macro $macros {
  foreach scope [list "cluster 0" "all eight"] cluster_list [list 0 $clusters] {
    foreach span {run window} {
      set cycles [total lp $cluster_list $macro $span 0]
      set edges [total lp $cluster_list $macro $span 1]
      puts [format $format $macro $scope $span $cycles $edges [total base $cluster_list $macro $span 2] \
          [total lp $cluster_list $macro $span 2] [total lp $cluster_list $macro $span 3] \
          [format %.1f [expr {100.0 * $edges / $cycles}]]]
    }
  }
}
set unknown 0
foreach macro $macros {
  foreach cluster $clusters {
    incr unknown $counts(lp,$cluster,$macro,unknown)
  }
}
puts "enable_counts: $unknown edges to x at the low-power SRAM clock pins"
exit $failed
