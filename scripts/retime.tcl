# Setup of a finished cluster database at another clock, by endpoint class
#   ODB=.. SPEF=.. SDC=.. [CORNER=SS] [PATHS=4000] [REPORT=file], run by the place-and-route tool
# Reads the database with one corner loaded, the SDC with the tree built, and the corner's SPEF, then
# sorts every failing setup endpoint into a class by the names along its worst path and prints the
# worst slack, the total negative slack and the count of each class. Used to plan a speed grade from
# a layout that was closed at a slower clock.

set ::env(CORNERS) [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source [file dirname [info script]]/../flow/gjk_cluster/setup.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set path_limit [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 4000}]

source [file dirname [info script]]/path_classes.tcl
report_classes "$::env(SDC) at $::env(CORNERS)" $path_limit
if {[info exists ::env(REPORT)]} {
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(REPORT)
}
