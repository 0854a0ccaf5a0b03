# Top timing ECO on the routed database
source [file dirname [info script]]/setup.tcl

# Signals stay on M2 to M7, as in the first route.
set eco_clock_layer M7
set eco_top_layer M7
source $flow_dir/common/eco.tcl
