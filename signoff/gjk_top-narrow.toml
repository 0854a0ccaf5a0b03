# Tetbury-GJK top level, narrow revision
include = ["signoff/gjk_top.limits.toml", "signoff/gjk_top.common.toml", "signoff/gjk_top.modes.toml", "signoff/gjk_top-narrow.sources.toml"]
design = "designs/gjk_top.json"

[files]
synth = "build/gjk_top/synth/synth.v"
def = "build/narrow/gjk_top/5_final.def"
gds = "build/narrow/gjk_top/5_final.gds"

[[macro]]
name = "gjk_cluster"
lef = "build/narrow/gjk_cluster/views/gjk_cluster.lef"
gds = "build/narrow/gjk_cluster/5_final.gds"
lib = { slow = "build/narrow/gjk_cluster/views/gjk_cluster_SS.lib", typical = "build/narrow/gjk_cluster/views/gjk_cluster_TT.lib", fast = "build/narrow/gjk_cluster/views/gjk_cluster_FF.lib" }

# narrow outline: 424.224 um by 410.94 um
[[goal]]
figure = "die_area_um2"
max = 174330.7

[frozen]
start = "build/gjk_top/2_place.def"
keep = ["ports", "logic"]
reason = "the narrow revision is laid out from the base revision's synthesized netlist with no synthesis of its own, keeps the base scan chains, and its repair only sizes and buffers, so it must hold the logic of the base placement"
