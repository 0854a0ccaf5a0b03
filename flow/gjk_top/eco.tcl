# Top timing ECO on the routed database
source [file dirname [info script]]/setup.tcl

# Signals stay on M2 to M7, as in the first route.
set eco_clock_layer M7
set eco_top_layer M7

# The worst hold at the top falls on paths into the cluster inputs, which should keep at least the
# 8 ps that the cluster keeps inside. The repair's own incremental route can move wires of the
# clock trunk around its new cells, and in the base top that moved one cluster column's clock by
# 14 ps after a repair to 10 ps, so the repair aims at 20 ps.
set eco_hold_margin 20
source $flow_dir/common/eco.tcl
