Run 01: first synthesis and the choice of LANES
===============================================

The cluster was synthesized at the slow corner (1250 ps) with each allowed
number of support lanes, from the same RTL, with registers kept as the
equivalence check needs them. The plan asks for the value whose cluster
comes nearest 26,000 cells.

===== ============ ====== ============= ============================
LANES logic cells  flops  cell area um2 worst slack, ideal clocks
===== ============ ====== ============= ============================
1     29,309       6,709  4,505         -38 ps
2     34,324       7,771  5,322         -37 ps
3     39,156       8,831  6,174         -63 ps
===== ============ ====== ============= ============================

Each lane costs about 5,000 cells and 1,060 flops. The Johnson unit alone
is about 15,000 cells (three 24 x 24 multipliers in two stages, NORM, the
vector registers and the divider), which the plan's 26,000 did not allow
for. ``LANES`` = 1 is nearest and was chosen. The sustained workload then
gives 20.33 million queries per second, 20.33 per lane against the 17.5
required, because a lane stays busy on every cycle of its 320 per query.

The ideal-clock figures come from synthesis with wires estimated by fanout.
After placement the same paths met (run 04), so no RTL change followed.
The top alone, with the cluster as a black box, came to 12,914 logic cells
against the planned 14,000.
