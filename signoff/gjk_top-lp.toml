# Tetbury-GJK top level, low-power revision
# The base revision's top netlist and constraints, laid out on the base outline with the base pin
# file, on the low-power cluster's views.
include = ["signoff/gjk_top-lp.limits.toml", "signoff/gjk_top.common.toml", "signoff/gjk_top.modes.toml", "signoff/gjk_top.sources.toml"]
design = "designs/gjk_top-lp.json"

[files]
synth = "build/lp/gjk_top/synth/synth.v"
def = "build/lp/gjk_top/5_final.def"
gds = "build/lp/gjk_top/5_final.gds"

[[macro]]
name = "gjk_cluster"
lef = "build/lp/gjk_cluster/views/gjk_cluster.lef"
gds = "build/lp/gjk_cluster/5_final.gds"
lib = { slow = "build/lp/gjk_cluster/views/gjk_cluster_SS.lib", typical = "build/lp/gjk_cluster/views/gjk_cluster_TT.lib", fast = "build/lp/gjk_cluster/views/gjk_cluster_FF.lib" }

# The revision drops into the base revision's slot: its die, ports, pin shapes and pin order are
# those of the base revision's final layout.
[frozen]
start = "build/gjk_top/5_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power revision replaces the base revision in the same slot of the SoC, so its outline and every pin stay where the base has them"
