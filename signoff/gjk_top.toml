# Tetbury-GJK top level, base revision
include = ["signoff/gjk_top.limits.toml", "signoff/gjk_top.common.toml", "signoff/gjk_top.modes.toml", "signoff/gjk_top.sources.toml"]
design = "designs/gjk_top.json"

[files]
synth = "build/gjk_top/synth/synth.v"
def = "build/gjk_top/5_final.def"
gds = "build/gjk_top/5_final.gds"

[[macro]]
name = "gjk_cluster"
lef = "build/gjk_cluster/views/gjk_cluster.lef"
gds = "build/gjk_cluster/5_final.gds"
lib = { slow = "build/gjk_cluster/views/gjk_cluster_SS.lib", typical = "build/gjk_cluster/views/gjk_cluster_TT.lib", fast = "build/gjk_cluster/views/gjk_cluster_FF.lib" }
