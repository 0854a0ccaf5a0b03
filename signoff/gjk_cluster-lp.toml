# Tetbury-GJK cluster partition, low-power revision
# The base revision's outline, constraints and targets, with the SRAM clocks and the Johnson unit's
# register groups gated and the cells with margin returned to RVT after routing.
include = ["signoff/gjk_cluster-lp.limits.toml", "signoff/gjk_cluster.common.toml", "signoff/gjk_cluster.modes.toml"]
design = "designs/gjk_cluster-lp.json"

[files]
synth = "build/lp/gjk_cluster/synth/synth.v"
def = "build/lp/gjk_cluster/5_final.def"
gds = "build/lp/gjk_cluster/5_final.gds"

[frozen]
start = "build/gjk_cluster/5_final.def"
keep = ["ports", "outline"]
reason = "the low-power cluster keeps the base cluster's ports and outline, so the top's floorplan and power grid stay the base's"
