# Flat setup and hold of the whole design at one corner in one mode
#   CORNER=SS|FF MODE=func|shift TOP_NETLIST=.. CLUSTER_NETLIST=.. [TOP_SPEF=.. CLUSTER_SPEF=..] sta -exit scripts/flat_timing.tcl

set check_name flat_timing
source [file dirname [info script]]/flat_design.tcl
set report_dir [flat_setting REPORT_DIR .]
file mkdir $report_dir

# Worst and total slack (ps) and failing endpoints of setup (max) or hold (min)
proc side_figures {side} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  return [list $worst $total $failing]
}

# Setup is judged at SS and hold at both corners.
set judged [dict create max [expr {$corner eq "SS"}] min 1]
set failures {}
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  lassign [side_figures $side] worst total failing
  set line [format "%s %s %s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $corner $mode $check $worst $total $failing]
  if {![dict get $judged $side]} {
    puts "$check_name: $line (reported only)"
  } elseif {$worst < 0} {
    lappend failures $line
  } else {
    puts "$check_name: $line"
  }
}

set prefix $report_dir/flat_${corner}_$mode
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_hold.rpt
puts "$check_name: paths in ${prefix}_setup.rpt and ${prefix}_hold.rpt"

if {[llength $failures] > 0} {
  foreach line $failures {
    puts "$check_name: FAIL $line"
  }
  exit 1
}
puts "$check_name: PASS $corner $mode"
exit 0
