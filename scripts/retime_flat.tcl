# Flat setup of the whole design at another clock, by endpoint class
#   CORNER=SS MODE=func SDC=.. TOP_NETLIST=.. CLUSTER_NETLIST=.. TOP_SPEF=.. CLUSTER_SPEF=.. [PATHS=8000]
#   [REPORT=file], run by the place-and-route tool or OpenSTA
# Loads both levels flat as the flat timing check does, with the SDC given, and sorts every failing
# setup endpoint into a class (scripts/path_classes.tcl). Used to plan a speed grade from a layout that
# was closed at a slower clock.

set check_name retime
set flat_top 1
source [file dirname [info script]]/flat_design.tcl
source [file dirname [info script]]/path_classes.tcl
set path_limit [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 8000}]
report_classes "flat, $sdc at $corner" $path_limit
if {[info exists ::env(REPORT)]} {
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(REPORT)
}
