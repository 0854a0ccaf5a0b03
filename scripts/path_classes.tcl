# Classes of setup paths, for planning a faster clock from a closed layout
# Sourced by scripts/retime.tcl (a cluster database) and scripts/retime_flat.tcl (the flat top).

# Cluster class of a path whose names are inside one cluster (without the cluster's prefix): the SRAM
# read (a path from an SRAM), the Johnson unit, the support lane, the scheduler and the crossbar,
# by the start first and then the end; the rest is 'cluster_other'.
proc cluster_class {start end} {
  foreach {class patterns} {
    sram_read {u_bank*/*ram* u_simplex/*ram*}
    johnson   {u_johnson*}
    lane      {*u_lane*}
    sched     {u_sched*}
    xbar      {u_xbar*}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $start]} {
        return $class
      }
    }
  }
  foreach {class pattern} {johnson u_johnson* lane *u_lane* sched u_sched* xbar u_xbar*} {
    if {[string match $pattern $end]} {
      return $class
    }
  }
  return cluster_other
}

# Top class of a name outside the clusters: dispatch and hull broadcast, result merge, the
# register ring, or 'top_other'.
proc top_part {name} {
  foreach {class patterns} {
    dispatch_bcast {u_dispatch* u_hull_bcast*}
    result_merge   {u_result_merge*}
    regs_ring      {u_regs* u_ring_node* u_*reset_sync*}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $class
      }
    }
  }
  return top_other
}

# Class of a path from its start and end pin names. A port at either end makes it 'ports'. In a
# flat top, names inside a cluster carry the prefix 'cluster[N].u_cluster/'; a path between a cluster
# and the top is 'boundary_' and the top side's part.
proc path_class {start end} {
  if {![string match */* $start] || ![string match */* $end]} {
    return ports
  }
  set cluster_prefix {^cluster\[[0-9]+\]\.u_cluster/}
  set start_in [regsub $cluster_prefix $start {} start_local]
  set end_in [regsub $cluster_prefix $end {} end_local]
  if {$start_in && $end_in} {
    return [cluster_class $start_local $end_local]
  }
  if {$start_in || $end_in} {
    return boundary_[top_part [expr {$start_in ? $end : $start}]]
  }
  if {![info exists ::flat_top]} {
    return [cluster_class $start $end]
  }
  return [top_part $start]
}

# Sorts every failing setup endpoint (up to path_limit) into its class and prints, for each class,
# the worst slack, the total negative slack, the count and the worst path's ends.
proc report_classes {label path_limit} {
  set classes [dict create]
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 \
      -slack_max 0.0 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path slack]]
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
    set class [path_class $start $end]
    if {![dict exists $classes $class]} {
      dict set classes $class [list $slack 0.0 0 $start $end]
    }
    lassign [dict get $classes $class] worst total number first_start first_end
    dict set classes $class [list [expr {min($worst, $slack)}] [expr {$total + $slack}] [incr number] \
      $first_start $first_end]
    incr count
  }
  puts [format "retime: %s, WNS %.1f ps, %d failing endpoints (of at most %d read)" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] $count $path_limit]
  dict for {class figures} $classes {
    lassign $figures worst total number start end
    puts [format "retime: %-24s WNS %7.1f ps  TNS %9.1f ps  %5d endpoints  worst %s -> %s" \
      $class $worst $total $number $start $end]
  }
}
