# Tetbury-GJK top level, 900 MHz speed grade
# Synthesized from the frozen RTL at 1.111 ns, laid out on the base outline with the base revision's
# pin file, on the grade's cluster views.
include = ["signoff/gjk_top-900.limits.toml", "signoff/gjk_top.common.toml", "signoff/gjk_top-900.modes.toml", "signoff/gjk_top.sources.toml"]
design = "designs/gjk_top-900.json"

[files]
synth = "build/900/gjk_top/synth/synth.v"
def = "build/900/gjk_top/5_final.def"
gds = "build/900/gjk_top/5_final.gds"

[[macro]]
name = "gjk_cluster"
lef = "build/900/gjk_cluster/views/gjk_cluster.lef"
gds = "build/900/gjk_cluster/5_final.gds"
lib = { slow = "build/900/gjk_cluster/views/gjk_cluster_SS.lib", typical = "build/900/gjk_cluster/views/gjk_cluster_TT.lib", fast = "build/900/gjk_cluster/views/gjk_cluster_FF.lib" }

# The grade drops into the base revision's slot: its die, ports, pin shapes and pin order are those
# of the base revision's final layout.
[frozen]
start = "build/gjk_top/5_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 900 MHz grade replaces the base revision in the same slot of the SoC, so its outline and every pin stay where the base has them"
