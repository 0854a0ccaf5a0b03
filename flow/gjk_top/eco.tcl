# Top timing ECO on the routed database
source [file dirname [info script]]/setup.tcl

# Signals stay on M2 to M7, as in the first route.
set eco_clock_layer M7
set eco_top_layer M7

# The worst hold at the top falls on paths into the cluster inputs, which should keep at least the
# 8 ps that the cluster keeps inside. 10 ps leaves 2 ps for the difference between this session
# and sign-off.
set eco_hold_margin 10
source $flow_dir/common/eco.tcl
