# Cluster timing ECO on the routed database
source [file dirname [info script]]/setup.tcl

set eco_clock_layer M5
set eco_top_layer M6

# Hold gets the same 6 ps over the target as at global route, because hold inside the cluster
# reads a few ps worse in flat timing across both levels than in the cluster alone.
set eco_hold_margin 6
source $flow_dir/common/eco.tcl
