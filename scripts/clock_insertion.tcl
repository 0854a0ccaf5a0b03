# Clock insertion from the clk pin to every flop of both levels, flat at SS after the tree
#   CORNER=SS MODE=func TOP_NETLIST=.. CLUSTER_NETLIST=.. TOP_SPEF=.. CLUSTER_SPEF=.. sta -exit scripts/clock_insertion.tcl

set check_name clock_insertion
if {[info exists ::env(CLOCK_TREE)] && !$::env(CLOCK_TREE)} {
  puts "$check_name: FAIL no clock tree has been built at this stage, so there is no insertion to measure"
  exit 1
}
source [file dirname [info script]]/flat_design.tcl

# The specification's limits (ps) bind. The plan's shares of them are design targets, reported
# with their figures: the top trunk to every cluster clock pin, and each cluster's own tree.
set insertion_limit 595.0
set skew_limit 100.0
set trunk_target 340.0
set trunk_spread_target 40.0
set cluster_target 230.0
set cluster_skew_target 40.0

# Late arrivals of the rising edge at the clock pins of the flops on clk, SRAMs and clock gates
# left out, grouped by level: the top, or the cluster instance that holds the flop.
set arrivals [dict create]
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {[regexp {^(fakeram|ICG)} $cell]} {
    continue
  }
  set name [get_full_name $pin]
  set level top
  regexp {^(cluster\[\d+\]\.u_cluster)/} $name -> level
  dict lappend arrivals $level [list [get_property $pin arrival_max_rise] $name]
}

proc extremes {pairs} {
  set sorted [lsort -real -index 0 $pairs]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

set failures {}
set targets_missed {}

# Every flop of both levels
set all_pairs [concat {*}[dict values $arrivals]]
lassign [extremes $all_pairs] earliest latest
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "%s: %d flops, insertion %.1f ps at %s, earliest %.1f ps at %s" $check_name [llength $all_pairs] \
  $insertion [lindex $latest 1] [lindex $earliest 0] [lindex $earliest 1]]
set line [format "insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" $insertion $insertion_limit $skew $skew_limit]
if {$insertion > $insertion_limit || $skew > $skew_limit} {
  lappend failures $line
} else {
  puts "$check_name: $line"
}

# Top trunk and cluster trees
# A cluster's clock pin is timed where its clock net first meets a cell inside the cluster, which
# adds the few microns of wire from its pin.
set entries {}
foreach cluster [lsort -dictionary [lsearch -all -inline -not [dict keys $arrivals] top]] {
  set entry ""
  foreach pin [get_pins -of_objects [sta::find_net $cluster/clk]] {
    if {[get_property $pin direction] eq "input"} {
      set arrival [get_property $pin arrival_max_rise]
      if {$entry eq "" || $arrival > $entry} {
        set entry $arrival
      }
    }
  }
  lassign [extremes [dict get $arrivals $cluster]] cluster_earliest cluster_latest
  set own_insertion [expr {[lindex $cluster_latest 0] - $entry}]
  set own_skew [expr {[lindex $cluster_latest 0] - [lindex $cluster_earliest 0]}]
  lappend entries $entry
  set line [format "%s: clock pin %.1f ps, own insertion %.1f ps (target %.0f), own skew %.1f ps (target %.0f)" \
    $cluster $entry $own_insertion $cluster_target $own_skew $cluster_skew_target]
  puts "$check_name: $line"
  if {$own_insertion > $cluster_target || $own_skew > $cluster_skew_target} {
    lappend targets_missed $line
  }
}
set trunk [tcl::mathfunc::max {*}$entries]
set spread [expr {$trunk - [tcl::mathfunc::min {*}$entries]}]
set line [format "top trunk %.1f ps to the cluster clock pins (target %.0f), spread %.1f ps (target %.0f)" \
  $trunk $trunk_target $spread $trunk_spread_target]
puts "$check_name: $line"
if {$trunk > $trunk_target || $spread > $trunk_spread_target} {
  lappend targets_missed $line
}
lassign [extremes [dict get $arrivals top]] top_earliest top_latest
puts [format "%s: top flops from %.1f to %.1f ps" $check_name [lindex $top_earliest 0] [lindex $top_latest 0]]
lassign [extremes [concat {*}[dict values [dict remove $arrivals top]]]] cluster_earliest cluster_latest
puts [format "%s: cluster flops from %.1f to %.1f ps" $check_name [lindex $cluster_earliest 0] \
  [lindex $cluster_latest 0]]

foreach line $targets_missed {
  puts "$check_name: design target missed: $line"
}
if {[llength $failures] > 0} {
  foreach line $failures {
    puts "$check_name: FAIL $line"
  }
  exit 1
}
puts "$check_name: PASS"
exit 0
