# Cluster timing ECO on the routed database
source [file dirname [info script]]/setup.tcl

set eco_clock_layer M5
set eco_top_layer M6
source $flow_dir/common/eco.tcl
